# Global routing

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage global_route $::env(RESULTS_DIR)/10_cts_repair.odb
set ::clock_tree_built 1
read_constraints
check_constraints
check_macros

proc report_slack { step } {
  foreach corner {slow fast} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
    puts [format "global_route: %s %s setup %.1f ps hold %.1f ps" $step $corner $setup $hold]
  }
}

# Route
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_slack "routed"

# Repair with the routes' parasitics, both test controls free as after the tree
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES)
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
set_case_analysis 0 [get_ports {scan_enable test_mode}]
estimate_parasitics -global_routing
report_slack "repaired"

# Check antennas; the ASAP7 technology has no antenna rules, so this
# reports what the router's view of the rules finds
check_antennas -report_file $::env(REPORTS_DIR)/antenna_global_route.log

check_placement -verbose
check_macros
check_supplies
write_stage $::env(RESULTS_DIR)/11_global_route.odb
