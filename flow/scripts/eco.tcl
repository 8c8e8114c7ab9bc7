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

report_slack routed
set start_snapshot [eco_snapshot]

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
set worst_hold [finish_pass 1 $start_snapshot]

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
