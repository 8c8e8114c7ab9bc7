# Repair on the routed design

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage eco $::env(RESULTS_DIR)/12_detail_route.odb
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/12_detail_route.spef
}

set block [ord::get_db_block]
proc report_slack { step } {
  foreach corner {slow fast} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
    puts [format "eco: %s %s setup %.1f ps hold %.1f ps" $step $corner $setup $hold]
  }
}
report_slack "routed"

# Note every cell's place, so that the wires of whatever moves are redone
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Buffer the scan outputs, which the chains reached after the ports were
# buffered; each last flop's output also feeds logic
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
foreach bterm [$block getBTerms] {
  if { ![string match scan*out* [$bterm getName]] } {
    continue
  }
  set port_net [$bterm getNet]
  regsub -all {[][]} [$bterm getName] _ base
  set inner_net [odb::dbNet_create $block "${base}inner"]
  foreach iterm [$port_net getITerms] {
    $iterm connect $inner_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "${base}buffer"]
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $port_net
  set box [lindex [$bterm getBPins] 0]
  set pin_box [$box getBBox]
  $buffer setLocation [expr {[$pin_box xMax] + 5000}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "eco: buffered [$bterm getName] with [$buffer getName]"
}
global_connect

# Repair hold with the test controls free, as after the tree
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_enable test_mode}]
detailed_placement
check_placement -verbose

# Redo the wires of every net on a new or moved cell
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [dict get $places $name] == [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if { ![design_is_routed] } {
  stage_error "some nets are not routed"
}
check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco.log
check_macros
check_supplies
write_stage $::env(RESULTS_DIR)/13_eco.odb
