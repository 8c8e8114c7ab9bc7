# Placement repair

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage repair $::env(RESULTS_DIR)/6_scan_stitch.odb
read_constraints
check_constraints
check_macros
estimate_parasitics -placement

# Repair slew, capacitance and fanout. The functional constraints hold the
# test controls constant, and repair_design passes over constant nets, so
# they are freed here to get their buffer trees and held again afterwards.
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_enable test_mode}]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

# Repair setup on ideal clocks where the slow corner misses
estimate_parasitics -placement
set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "repair: worst setup slack %.1f ps before timing repair" $worst]
if { $worst < 0 } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES)
}

check_supplies
write_stage $::env(RESULTS_DIR)/7_repair.odb
