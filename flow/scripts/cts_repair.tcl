# Timing repair on the clock trees

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage cts_repair $::env(RESULTS_DIR)/9_cts.odb

# Read the constraints with the tree built, so that port budgets count
# from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
check_constraints
check_macros
estimate_parasitics -placement

proc report_slack { step } {
  foreach corner {slow fast} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
    puts [format "cts_repair: %s %s setup %.1f ps hold %.1f ps" $step $corner $setup $hold]
  }
}
report_slack "after the tree"
report_clock_skew -digits 1

# Repair slew and capacitance the tree left, then setup and hold. The
# test controls are freed, so that shift paths get their hold repair too.
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES)
repair_hold
report_slack "after repair"

# Legalize without mirroring. optimize_mirroring takes nets of equal
# length in memory-address order, so its result changed from run to run,
# and the legalization in global routing sets every cell back to its row
# orientation in any case.
detailed_placement
check_placement -verbose
check_macros
check_supplies
estimate_parasitics -placement
report_slack "legalized"

write_stage $::env(RESULTS_DIR)/10_cts_repair.odb
