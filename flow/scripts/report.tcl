# Placement reports

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage report $::env(RESULTS_DIR)/8_detail_place.odb
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Find the unit of an instance: the module instance under the top, or
# with -module its module's name
proc unit_of { inst {what instance} } {
  set module [$inst getModule]
  set unit ""
  while { $module != "NULL" && $module != [$::block getTopModule] } {
    set unit [$module getModInst]
    set module [$unit getParent]
  }
  if { $unit == "" } {
    return top
  }
  if { $what == "-module" } {
    return [lindex [split [[$unit getMaster] getName] {$}] 0]
  }
  return [$unit getName]
}

proc unit_of_pin { pin } {
  set cells [get_cells -quiet -of_objects $pin]
  if { $cells == {} } {
    return port
  }
  return [unit_of [sta::sta_to_db_inst [lindex $cells 0]]]
}

# Summarize the worst paths: ends, units, slack and logic depth
proc path_summary { corner min_max count file } {
  set out [open $file w]
  puts $out [format "%9s %6s  %-12s %-12s  %s -> %s" slack_ps levels start_unit end_unit startpoint endpoint]
  set paths [find_timing_paths -path_delay $min_max -corner $corner \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set slash [string last / $name]
      if { $slash > 0 && [get_property $pin direction] == "output" } {
        lappend cells [string range $name 0 [expr {$slash - 1}]]
      }
    }
    set levels [expr {max(0, [llength [lsort -unique $cells]] - 1)}]
    puts $out [format "%9.1f %6d  %-12s %-12s  %s -> %s" [get_property $path slack] $levels \
      [unit_of_pin $start_pin] [unit_of_pin $end_pin] $start $end]
  }
  close $out
}

# Report setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/timing_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/timing_hold_fast.txt
path_summary slow max 50 $reports/paths_setup_slow.txt
path_summary fast min 50 $reports/paths_hold_fast.txt

set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]

# Count area and Vt mix; taps count as cells, macros apart
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}

# Estimate the static drop with the placed cells' power, fed from all
# M8 and M9 straps; M8 and M9 need the extraction rules' resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set drop [dict create]
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -corner slow
  set text [utl::redirectStringEnd]
  regexp {Worstcase IR drop: (\S+) V} $text -> volts
  dict set drop $net [expr {1000.0 * $volts}]
}
report_power -corner slow > $reports/power_slow.txt

set out [open $reports/placement_summary.txt w]
puts $out [format "setup_wns_slow_ps %.1f" $setup_wns]
puts $out [format "setup_tns_slow_ps %.1f" $setup_tns]
puts $out [format "hold_wns_fast_ps %.1f" $hold_wns]
puts $out [format "hold_tns_fast_ps %.1f" $hold_tns]
puts $out [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts $out [format "ir_drop_vdd_mv %.1f" [dict get $drop VDD]]
puts $out [format "ir_drop_vss_mv %.1f" [dict get $drop VSS]]
close $out
puts "report: [string trim [exec cat $reports/placement_summary.txt]]"

# Dump boxes for the placement picture: kind, x1, y1, x2, y2 in um
set out [open $reports/placement.tsv w]
set die [$block getDieArea]
puts $out "die\t0\t0\t[expr {double([$die xMax]) / $dbu}]\t[expr {double([$die yMax]) / $dbu}]"
puts $out "core\t[expr {double([$core xMin]) / $dbu}]\t[expr {double([$core yMin]) / $dbu}]\t[expr {double([$core xMax]) / $dbu}]\t[expr {double([$core yMax]) / $dbu}]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $out "$kind\t[expr {double([$box xMin]) / $dbu}]\t[expr {double([$box yMin]) / $dbu}]\t[expr {double([$box xMax]) / $dbu}]\t[expr {double([$box yMax]) / $dbu}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    continue
  } else {
    set kind "unit:[unit_of $inst -module]"
  }
  puts $out "$kind\t[expr {double([$box xMin]) / $dbu}]\t[expr {double([$box yMin]) / $dbu}]\t[expr {double([$box xMax]) / $dbu}]\t[expr {double([$box yMax]) / $dbu}]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin\t[expr {double([$box xMin]) / $dbu}]\t[expr {double([$box yMin]) / $dbu}]\t[expr {double([$box xMax]) / $dbu}]\t[expr {double([$box yMax]) / $dbu}]"
  }
}
close $out

set seconds [expr {[clock seconds] - $::stage_start}]
puts "report: done in $seconds s"
