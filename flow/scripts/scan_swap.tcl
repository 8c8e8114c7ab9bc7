# Scan flop swap

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage scan_swap $::env(RESULTS_DIR)/3_power.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_enable] getNet]
if { $scan_enable == "NULL" } {
  stage_error "port scan_enable drives no net"
}

# Swap every DFFHQN for the SDFH of the same drive and Vt by hand, because
# scan_replace crashes on this platform. The synchronizer flops are DFFASRHQN
# and stay as they are. An instance keeps its name and module, so registers
# keep their names for equivalence.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]] } {
    continue
  }
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    if { [regexp {^DFFASRHQN} [$master getName]] } {
      incr kept
      continue
    }
    stage_error "flop $name is a [$master getName], which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set module [$inst getModule]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept"

check_supplies
read_constraints
check_constraints 1

write_stage $::env(RESULTS_DIR)/4_scan_swap.odb
