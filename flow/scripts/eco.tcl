# Repair on the routed design

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
load_stage eco $::env(RESULTS_DIR)/12_detail_route.odb
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/12_detail_route.spef
}

# Print each corner's worst slack and return the worst hold slack
proc report_slack { step } {
  set worst_hold 1
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts [format "eco: %s %s setup %.1f ps hold %.1f ps" $step $corner [expr {1e12 * $setup}] \
      [expr {1e12 * $hold}]]
  }
  return $worst_hold
}

# Legalize and route what changed since the snapshot, then extract the
# result and time it on its own wires
proc finish_pass { pass snapshot } {
  global_connect
  eco_legalize $snapshot
  set changes [eco_changes $snapshot]
  puts [format "eco: pass %d: %d instances added, %d resized, %d moved, %d removed" $pass \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes removed]]]
  eco_route [eco_changed_nets $snapshot]

  eco_extract $::env(RESULTS_DIR)/13_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/13_eco.spef
  }
  return [report_slack "pass $pass"]
}

# Split the clock leaves whose far sinks see a slow edge on the routed
# wires. The tree builder clusters sinks on estimated wires, and a leaf
# whose sinks lie 100 um from its buffer leaves their clock pins over the
# 60 ps that the requirements allow at TT: in gate-1 the ring's port
# registers at the west edge and two matchers' slot registers, 90 ps at
# TT and 100 ps at the slow corner, where the wire makes the slew and the
# corners differ by less than a tenth. Each group of such sinks on one
# net gets a buffer of its own at the group's centre, on a net of its
# own, and the repair below times the new arrivals. The SRAMs' clock pins
# are left out. Returns the number of buffers.
proc split_slow_clock_leaves { } {
  set scale [sta::unit_scale time]
  set limit [expr {1e-12 * $::env(ECO_CLOCK_SLEW)}]
  set radius $::env(ECO_CLOCK_GROUP_UM)
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set by_net [dict create]
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {$scale * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      stage_error "clock pin [get_full_name $pin] has no database pin"
    }
    # An SRAM's clock stays on its own gate, where the tree put it
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if { $slew <= $limit } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend by_net [[$iterm getNet] getName] [list $pin [expr {double($x) / $micron}] \
      [expr {double($y) / $micron}] [expr {1e12 * $slew}]]
  }
  puts [format "eco: worst clock pin slew %.1f ps, %d nets with pins over %.1f ps" \
    [expr {1e12 * $worst}] [dict size $by_net] $::env(ECO_CLOCK_SLEW)]
  set buffers 0
  dict for {net sinks} $by_net {
    while { $sinks != {} } {
      lassign [lindex $sinks 0] first x0 y0
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink pin x y
        if { abs($x - $x0) + abs($y - $y0) <= $radius } {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink pin x y slew
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        puts [format "eco: clock pin %s %.1f ps on %s" [get_full_name $pin] $slew $net]
      }
      set count [llength $group]
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock -net_name eco_clock_net
      puts [format "eco: %d clock pins of %s on a new buffer at %.1f %.1f um" $count $net $x $y]
      incr buffers
    }
  }
  return $buffers
}

report_slack routed
set start_snapshot [eco_snapshot]
set clock_buffers [split_slow_clock_leaves]
if { $clock_buffers > 0 } {
  # The new nets carry the clock like the ones that they were split from
  foreach inst [dict get [eco_changes $start_snapshot] added] {
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
  global_connect
  eco_legalize $start_snapshot
  eco_route [eco_changed_nets $start_snapshot {} 1]
  eco_extract $::env(RESULTS_DIR)/13_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/13_eco.spef
  }
  report_slack "clock leaves split"
  split_slow_clock_leaves
}
set repair_snapshot [eco_snapshot]

# Repair slew and capacitance on the extracted wires first, with a small
# margin under the Liberty limits. Repair at global route keeps 20%, but
# the router's detours on some long scan links went past that.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_slack "design repaired"

# Repair hold with the test controls free, as after the tree
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_enable test_mode}]

# Repair setup only where it is missed. Pin swaps, cloning and buffer
# removal are left out, because they change connections on cells that
# neither move nor change size, which the router would not be given.
set worst_setup [expr {min([sta::worst_slack_scene [sta::find_scene slow] max], \
  [sta::worst_slack_scene [sta::find_scene fast] max])}]
if { $worst_setup < 0 } {
  unset_case_analysis [get_ports {scan_enable test_mode}]
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
}
set worst_hold [finish_pass 1 $repair_snapshot]

# Buffer the endpoints of any hold miss left after extraction. Hold repair
# drops the routed parasitics of a net that it changes and then restores,
# and estimates that net afterwards, which can hide a miss of a few ps.
set pass 1
while { $worst_hold < 0 && $pass < $::env(ECO_PASSES) } {
  incr pass
  set snapshot [eco_snapshot]
  unset_case_analysis [get_ports {scan_enable test_mode}]
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] $pin
  }
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
  if { [dict size $endpoints] == 0 } {
    stage_error "hold missed by [format %.1f [expr {1e12 * $worst_hold}]] ps, but no endpoint found"
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name pin} $endpoints {
    set place {}
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" } {
      lassign [$iterm getAvgXY] found x y
      set place [list -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]]
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin {*}$place \
      -buffer_name eco_hold -net_name eco_hold_net
    puts "eco: pass $pass: buffered hold endpoint $name"
  }
  set worst_hold [finish_pass $pass $snapshot]
}

if { $worst_hold < 0 } {
  puts [format "eco: hold still missed by %.1f ps after %d passes" [expr {-1e12 * $worst_hold}] $pass]
}
set changes [eco_changes $start_snapshot]
puts [format "eco: %d instances added, %d resized, %d moved, %d removed in %d passes" \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] \
  [llength [dict get $changes moved]] [llength [dict get $changes removed]] $pass]
if { ![design_is_routed] } {
  stage_error "some nets are not routed"
}
check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco.log
check_macros
check_supplies
write_stage $::env(RESULTS_DIR)/13_eco.odb
