# Parasitics of the routed design

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage extract $::env(RESULTS_DIR)/12_detail_route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/12_detail_route.spef

set seconds [expr {[clock seconds] - $::stage_start}]
puts "extract: wrote $::env(RESULTS_DIR)/12_detail_route.spef in $seconds s"
