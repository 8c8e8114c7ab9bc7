# Detailed routing

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage detail_route $::env(RESULTS_DIR)/11_global_route.odb

if { ![grt::have_routes] } {
  stage_error "the database holds no global routes"
}

detailed_route \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Stop on an open net; the violations are counted from the router's report
if { ![design_is_routed] } {
  stage_error "some nets are not routed"
}
check_antennas -report_file $::env(REPORTS_DIR)/antenna_detail_route.log
check_macros

write_stage $::env(RESULTS_DIR)/12_detail_route.odb
