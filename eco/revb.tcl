# Revision B ECO

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_stage revb $::env(REVB_START_ODB)
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr {double($value) / $::dbu}]
}

# Report the worst port paths of both buses, setup at slow and hold at fast
proc report_ports { step } {
  set stub_ports [get_ports {stub_valid stub_marker stub_data*}]
  set cand_ports [get_ports {cand_valid cand_first cand_data*}]
  set worst {}
  foreach {group selection} [list stub [list -from $stub_ports] cand [list -to $cand_ports]] {
    foreach {corner side} {slow max fast min} {
      set path [find_timing_paths {*}$selection -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      if { $path == {} } {
        stage_error "no $side path on the $group bus at $corner"
      }
      set slack [get_property $path slack]
      puts [format "revb: %s %s %s %s %.1f ps" $step $group $corner [expr {$side == "max" ? "setup" : "hold"}] $slack]
      dict set worst $group $corner $slack
    }
  }
  return $worst
}

# Time the base layout at the new budgets on its own parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REVB_START_SPEF)
}
report_ports base

# Note every cell, then clear the fill
set snapshot [eco_snapshot]
set fill_before 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr fill_before
  }
}
remove_fillers

# Mirror the candidate bus on the base's layer, pitch and pin shape, with
# its east pin on the last track inside the core
set base_order [list cand_valid cand_first]
for { set bit 0 } { $bit < 64 } { incr bit } {
  lappend base_order "cand_data\[$bit\]"
}
set candidate_nets {}
set base_x {}
foreach name $base_order {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    stage_error "port $name missing"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend base_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend candidate_nets [[$bterm getNet] getName]
}
set layer [$box getTechLayer]
set pin_width [$box getDX]
set pin_height [$box getDY]
set pitch [expr {[lindex $base_x 1] - [lindex $base_x 0]}]
for { set index 1 } { $index < [llength $base_x] } { incr index } {
  if { [lindex $base_x $index] - [lindex $base_x [expr {$index - 1}]] != $pitch } {
    stage_error "base candidate pins are not evenly spaced"
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set east_x ""
foreach track [[$block findTrackGrid $layer] getGridX] {
  if { $track + $pin_width / 2 <= [$core xMax] } {
    set east_x $track
  }
}
set x [expr {$east_x - ([llength $base_order] - 1) * $pitch}]
foreach name [lreverse $base_order] {
  place_pin -pin_name $name -layer [$layer getName] -location [list [um $x] [um [expr {[$die yMax] - $pin_height / 2}]]] \
    -pin_size [list [um $pin_width] [um $pin_height]]
  set x [expr {$x + $pitch}]
}
puts [format "revb: candidate bus from %.3f to %.3f um, %s down to cand_valid, pitch %.3f um" \
  [um [expr {$east_x - ([llength $base_order] - 1) * $pitch}]] [um $east_x] "cand_data\[63\]" [um $pitch]]

# Find the one driver of a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Note the spans of each row under the north edge that cells and hard
# blockages take
set core_top [$core yMax]
set strip_rows {}
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] >= $core_top - $::env(NORTH_STRIP_DEPTH) * $dbu } {
    lappend strip_rows $row
  }
}
set taken [dict create]
set occupants {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend occupants $blockage
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getBBox] yMax] > $core_top - $::env(NORTH_STRIP_DEPTH) * $dbu } {
    lappend occupants $inst
  }
}
foreach row $strip_rows {
  set box [$row getBBox]
  dict set taken [$row getName] {}
  foreach object $occupants {
    set other [$object getBBox]
    if { [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] } {
      dict lappend taken [$row getName] [list [$other xMin] [$other xMax]]
    }
  }
}

# Find whether a cell fits a row at a place
proc site_free { row left width } {
  set box [$row getBBox]
  if { $left < [$box xMin] || $left + $width > [$box xMax] } {
    return 0
  }
  foreach span [dict get $::taken [$row getName]] {
    if { $left < [lindex $span 1] && $left + $width > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# Put a cell on the free site nearest a point in those rows, the top row
# first. Moved cells stay where they are put, because the legalizer moves
# only new and resized cells.
proc place_near { inst x } {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $::strip_rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set target [expr {[$box xMin] + $site * round(double($x - $width / 2 - [$box xMin]) / $site)}]
    set found ""
    for { set step 0 } { $step < 400 && $found == "" } { incr step } {
      foreach left [list [expr {$target + $step * $site}] [expr {$target - $step * $site}]] {
        if { [site_free $row $left $width] } {
          set found $left
          break
        }
      }
    }
    if { $found == "" } {
      continue
    }
    set cost [expr {abs($found + $width / 2 - $x) + ($::core_top - [$box yMax])}]
    if { $best == "" || $cost < [lindex $best 0] } {
      set best [list $cost $row $found]
    }
  }
  if { $best == "" } {
    stage_error "no free site for [$inst getName] under the north edge"
  }
  lassign $best cost row left
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  dict lappend ::taken [$row getName] [list $left [expr {$left + $width}]]
}

# Move each port buffer, or tie cell, under its pin
set port_buffers {}
foreach name $base_order {
  set bterm [$block findBTerm $name]
  set driver [net_driver [$bterm getNet]]
  if { $driver == "" } {
    stage_error "port $name has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set tie [expr {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}}]
  if { !$tie && ![string match BUF* [$master getName]] } {
    stage_error "port $name is driven by [$inst getName] ([$master getName]), not a port buffer"
  }
  set box [$bterm getBBox]
  place_near $inst [expr {([$box xMin] + [$box xMax]) / 2}]
  if { !$tie } {
    lappend port_buffers [list $name $inst]
  }
}
puts "revb: moved [llength $base_order] port drivers under their pins, [llength $port_buffers] of them buffers"

# Strengthen the driver of each wire from a candidate register to its port
# buffer, which now runs about 100 um east across the pT SRAM. A stronger
# inverter gains more than repeaters on wires of this length.
set drive $::env(REVB_WIRE_DRIVE)
set resized 0
estimate_parasitics -placement
foreach item $port_buffers {
  lassign $item name buffer
  set driver [[net_driver [[$buffer findITerm A] getNet]] getInst]
  set master [[$driver getMaster] getName]
  if { ![regexp {^(INV|BUF)x(\d+)[a-z]*(_.*)$} $master -> function old_drive library] } {
    stage_error "the wire to $name starts at [$driver getName] ($master), not a buffer or inverter"
  }
  if { $old_drive >= $drive } {
    continue
  }
  set stronger ${function}x${drive}$library
  if { [[ord::get_db] findMaster $stronger] == "NULL" } {
    stage_error "no cell $stronger for [$driver getName]"
  }
  replace_cell [$driver getName] $stronger
  incr resized
}
puts "revb: $resized wire drivers resized to drive $drive"
estimate_parasitics -placement
report_ports moved

# Collect the buffers and inverters between each bus port and its register
proc port_path { bterm } {
  set insts {}
  set nets [list [$bterm getNet]]
  set queue [list [$bterm getNet]]
  while { $queue != {} } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|INV|HB)} $master] || $inst in $insts } {
        continue
      }
      if { [$bterm getIoType] == "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal] } {
        lappend insts $inst
        set next [$inst findITerm [expr {[$bterm getIoType] == "INPUT" ? "Y" : "A"}]]
        if { [$next getNet] != "NULL" } {
          lappend nets [$next getNet]
          lappend queue [$next getNet]
        }
      }
    }
  }
  return [list $insts $nets]
}

# Repair only those paths, with every other cell and net held
set open_insts [dict create]
set open_nets [dict create]
foreach bterm [$block getBTerms] {
  if { ![regexp {^(stub|cand)_} [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  lassign [port_path $bterm] insts nets
  foreach inst $insts {
    dict set open_insts [$inst getName] 1
  }
  foreach net $nets {
    dict set open_nets [$net getName] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $open_insts [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if { ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "revb: [dict size $open_insts] cells and [dict size $open_nets] nets on the bus paths are open to repair"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set worst [report_ports repaired]
if { [dict get $worst stub slow] < 0 || [dict get $worst cand slow] < 0 } {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  report_ports timed
}
foreach object $held {
  $object setDoNotTouch 0
}
global_connect

# Legalize the resized cells and route the changed nets
eco_legalize $snapshot
eco_route [eco_changed_nets $snapshot $candidate_nets]

# Fill and check
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies
check_macros

# Record every touched cell, fill aside
proc fill_master { name } {
  return [expr {[[[ord::get_db] findMaster $name] getType] == "CORE_SPACER"}]
}
set after [eco_snapshot]
set rows {}
set counts [dict create added 0 resized 0 moved 0 removed 0]
dict for {name place} $after {
  lassign $place master x y orient
  if { [fill_master $master] } {
    continue
  }
  if { ![dict exists $snapshot $name] } {
    lappend rows [list $name added "" $master "" "" $x $y]
    dict incr counts added
    continue
  }
  lassign [dict get $snapshot $name] old_master old_x old_y old_orient
  set changes {}
  if { $master != $old_master } {
    lappend changes resized
  }
  if { $x != $old_x || $y != $old_y || $orient != $old_orient } {
    lappend changes moved
  }
  if { $changes != {} } {
    lappend rows [list $name [join $changes " and "] $old_master $master $old_x $old_y $x $y]
    foreach change $changes {
      dict incr counts $change
    }
  }
}
dict for {name place} $snapshot {
  lassign $place master x y
  if { ![dict exists $after $name] && ![fill_master $master] } {
    lappend rows [list $name removed $master "" $x $y "" ""]
    dict incr counts removed
  }
}
set fill_after 0
dict for {name place} $after {
  if { [fill_master [lindex $place 0]] } {
    incr fill_after
  }
}
set touched [llength $rows]
set record [open $::env(REVB_RECORD) w]
puts $record "# Generated by eco/revb.tcl from the base revision's final database"
puts $record [format "# %d instances touched of at most 1500: %d added, %d resized, %d moved, %d removed; fill cells %d before, %d after, not counted" \
  $touched [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] $fill_before $fill_after]
puts $record "instance,change,cell_before,cell_after,x_before_um,y_before_um,x_after_um,y_after_um"
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row name change old_master master old_x old_y x y
  set places [lmap value [list $old_x $old_y $x $y] { expr {$value == "" ? "" : [format %.3f [um $value]]} }]
  puts $record [join [concat [list $name $change $old_master $master] $places] ,]
}
close $record
puts "revb: $touched instances touched: [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }]"
if { $touched > 1500 } {
  stage_error "$touched instances touched, over the limit of 1500"
}

# Write the views
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_pg.v

# Extract and time both corners on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_ports extracted
foreach corner {slow fast} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  puts [format "revb: %s setup %.1f ps hold %.1f ps" $corner $setup $hold]
}
report_checks -to [get_ports {cand_valid cand_first cand_data*}] -path_delay max -corner slow -group_path_count 3 \
  -digits 1 -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/revb_cand_setup_slow.txt
report_checks -from [get_ports {stub_valid stub_marker stub_data*}] -path_delay max -corner slow -group_path_count 3 \
  -digits 1 -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/revb_stub_setup_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/revb_electrical.txt

set seconds [expr {[clock seconds] - $::stage_start}]
puts "revb: done in $seconds s"
