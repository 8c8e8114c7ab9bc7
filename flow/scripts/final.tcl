# Fill and final views

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage final $::env(RESULTS_DIR)/13_eco.odb

# Fill the rows; each Vt needs fillers of its own implant beside it
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_pg.v

# Extract and time both corners on the extracted wires
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}]
  set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]}]
  puts [format "final: %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" $corner $setup $setup_tns $hold $hold_tns]
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/final_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/final_hold_fast.txt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/final_clock_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.txt

set seconds [expr {[clock seconds] - $::stage_start}]
puts "final: done in $seconds s"
