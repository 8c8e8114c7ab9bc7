# Mapped cells by unit

# Read the synthesized database that make names
set synth_odb $::env(SYNTH_ODB)
set report_file $::env(REPORT)

read_db $synth_odb
set block [ord::get_db_block]
set top [$block getTopModule]
puts "cells_by_unit: reading $synth_odb"

# Buffers and ties are left out of the logic count, as sign-off does.
proc cell_kind { master } {
  set name [$master getName]
  if { [$master getType] == "BLOCK" } {
    return macro
  }
  if { [regexp {^(BUF|HB)} $name] } {
    return buffer
  }
  if { [regexp {^TIE} $name] } {
    return tie
  }
  if { [$master isSequential] && ![regexp {^ICG} $name] } {
    return flop
  }
  return logic
}

# Sum one module and everything below it
proc count_module { module } {
  set counts [dict create logic 0 flop 0 buffer 0 tie 0 macro 0 area 0.0 scan_area 0.0]
  foreach inst [$module getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr counts $kind
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if { $kind != "macro" } {
      dict set counts area [expr {[dict get $counts area] + $area}]
    }
  }
  foreach child [$module getChildren] {
    set below [count_module [$child getMaster]]
    foreach key {logic flop buffer tie macro} {
      dict incr counts $key [dict get $below $key]
    }
    dict set counts area [expr {[dict get $counts area] + [dict get $below area]}]
  }
  return $counts
}

# Strip the elaboration suffix from a module name
proc base_name { module } {
  return [lindex [split [$module getName] {$}] 0]
}

# Count each unit under the top
set rows {}
set by_module [dict create]
foreach child [$top getChildren] {
  set module [$child getMaster]
  set counts [count_module $module]
  set name [base_name $module]
  lappend rows [list [$child getName] $name $counts]
  if { ![dict exists $by_module $name] } {
    dict set by_module $name [dict create units 0 logic 0 flop 0 buffer 0 area 0.0]
  }
  set entry [dict get $by_module $name]
  dict incr entry units
  foreach key {logic flop buffer} {
    dict incr entry $key [dict get $counts $key]
  }
  dict set entry area [expr {[dict get $entry area] + [dict get $counts area]}]
  dict set by_module $name $entry
}

# Count the top's own cells
set glue [dict create logic 0 flop 0 buffer 0 tie 0 macro 0 area 0.0]
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict incr glue $kind
  if { $kind != "macro" } {
    dict set glue area [expr {[dict get $glue area] + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}

# Total over the whole netlist
set total [count_module $top]
set logic_cells [expr {[dict get $total logic] + [dict get $total flop]}]

# Write the report
set out [open $report_file w]
puts $out "Mapped cells by unit, before scan insertion"
puts $out "netlist: $synth_odb"
puts $out ""
puts $out [format "%-44s %-20s %8s %7s %7s %10s" instance module logic flops buffers "area_um2"]
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row inst name counts
  puts $out [format "%-44s %-20s %8d %7d %7d %10.1f" $inst $name \
    [expr {[dict get $counts logic] + [dict get $counts flop]}] \
    [dict get $counts flop] [dict get $counts buffer] [dict get $counts area]]
}
puts $out [format "%-44s %-20s %8d %7d %7d %10.1f" "(top level)" [$top getName] \
  [expr {[dict get $glue logic] + [dict get $glue flop]}] \
  [dict get $glue flop] [dict get $glue buffer] [dict get $glue area]]
puts $out ""
puts $out [format "%-20s %6s %10s %10s %8s %10s" module units logic "per_unit" flops "area_um2"]
foreach name [lsort [dict keys $by_module]] {
  set entry [dict get $by_module $name]
  puts $out [format "%-20s %6d %10d %10d %8d %10.1f" $name [dict get $entry units] \
    [expr {[dict get $entry logic] + [dict get $entry flop]}] \
    [expr {([dict get $entry logic] + [dict get $entry flop]) / [dict get $entry units]}] \
    [dict get $entry flop] [dict get $entry area]]
}
puts $out ""
puts $out [format "logic_cells %d (buffers %d and ties %d left out)" $logic_cells \
  [dict get $total buffer] [dict get $total tie]]
puts $out [format "flops %d" [dict get $total flop]]
puts $out [format "macros %d" [dict get $total macro]]
puts $out [format "cell_area_um2 %.1f" [dict get $total area]]
close $out
puts "cells_by_unit: wrote $report_file"

# Write the short summary for the run record
if { [info exists ::env(SUMMARY)] } {
  set out [open $::env(SUMMARY) w]
  puts $out [format "%-20s %6s %10s %8s" module units logic flops]
  foreach name [lsort [dict keys $by_module]] {
    set entry [dict get $by_module $name]
    puts $out [format "%-20s %6d %10d %8d" $name [dict get $entry units] \
      [expr {[dict get $entry logic] + [dict get $entry flop]}] [dict get $entry flop]]
  }
  puts $out [format "%-20s %6s %10d %8d" "(top level)" "" \
    [expr {[dict get $glue logic] + [dict get $glue flop]}] [dict get $glue flop]]
  puts $out [format "%-20s %6s %10d %8d" total "" $logic_cells [dict get $total flop]]
  close $out
  puts "cells_by_unit: wrote $::env(SUMMARY)"
}
puts "cells_by_unit: logic_cells $logic_cells"
