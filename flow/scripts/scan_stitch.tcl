# Scan chain stitching

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage scan_stitch $::env(RESULTS_DIR)/5_global_place.odb

set block [ord::get_db_block]
set core_chains 8

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_source { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# Sort the scan flops by clock; synchronizer flops are not scan flops
set flops(clk_core) {}
set flops(clk_ring) {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { ![info exists flops($clock)] } {
    stage_error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lappend flops($clock) $inst
}
puts "scan_stitch: [llength $flops(clk_core)] clk_core flops, [llength $flops(clk_ring)] clk_ring flops"

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y $inst]
}

# Order a chain as a serpentine: stripes by height, east along the first,
# west along the next, so that it starts and ends at the west edge
proc serpentine { insts stripe_length } {
  set stripes [expr {2 * max(1, round([llength $insts] / (2.0 * $stripe_length)))}]
  set by_height [lsort -integer -index 1 [lmap inst $insts { location $inst }]]
  set ordered {}
  set count [llength $by_height]
  for { set stripe 0 } { $stripe < $stripes } { incr stripe } {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set order [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer -index 0 $order [lrange $by_height $first $last]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Remove the buffers and tie that drove a port before it was stitched
proc remove_dead_driver { net } {
  if { [$net getBTerms] != {} || [llength [$net getITerms]] != 1 } {
    return
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|TIE)} $master] } {
    return
  }
  set input ""
  if { [regexp {^BUF} $master] } {
    set input [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if { $input != "" && $input != "NULL" } {
    remove_dead_driver $input
  }
}

# Stitch one chain from its input port to its output port. The output port
# is taken from the last flop's QN, replacing the RTL's tie.
proc stitch { name scan_in scan_out insts } {
  set in_term [$::block findBTerm $scan_in]
  set net [$in_term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $scan_in]
    $in_term connect $net
  }

  # Start behind the port buffer, if the port has one
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [regexp {^BUF} [[$buffer getMaster] getName]] } {
      set output [[$buffer findITerm Y] getNet]
      if { $output != "NULL" } {
        set net $output
      }
    }
  }

  # Keep a flop that drives a port off the end of the chain
  set last [lindex $insts end]
  set qn [[$last findITerm QN] getNet]
  if { $qn != "NULL" && [$qn getBTerms] != {} } {
    set insts [linsert [lrange $insts 0 end-1] end-1 $last]
  }

  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }

  # Leave through a buffer of its own, because the last flop's output can
  # also feed logic and the port's buffer went with the tie. It is kept
  # from timing repair, which would take it out.
  set out_term [$::block findBTerm $scan_out]
  set old [$out_term getNet]
  $out_term disconnect
  if { $old != "NULL" } {
    remove_dead_driver $old
  }
  set base [string trimright [regsub -all {[][]} $scan_out _] _]
  set buffer [odb::dbInst_create $::block $::buffer_master "${base}_buffer"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $::block "${base}_port"]
  [$buffer findITerm Y] connect $port_net
  $out_term connect $port_net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$::block findNet $supply]
  }
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend ::chains [list $name $scan_in $scan_out $insts]
}

set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
if { $buffer_master == "NULL" } {
  stage_error "no cell $::env(SCAN_OUT_BUFFER) for the scan output buffers"
}

# Split the core flops into bands of equal count from south to north, one
# chain each, so that the chains are balanced and start near their ports
set chains {}
set core [lsort -integer -index 1 [lmap inst $flops(clk_core) { location $inst }]]
set count [llength $core]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set band [lmap entry [lrange $core $first $last] { lindex $entry 2 }]
  stitch "core$chain" "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [serpentine $band $::env(SCAN_STRIPE_FLOPS)]
}

# Stitch the ring chain
stitch ring scan_ring_in scan_ring_out \
  [serpentine $flops(clk_ring) $::env(SCAN_STRIPE_FLOPS)]

# Every scan flop now has its scan input
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL" } {
    stage_error "scan flop [$inst getName] left out of the chains"
  }
}

# Report the chains and their order for the shift simulation
set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order [open $::env(REPORTS_DIR)/scan_chains_order.txt w]
puts $summary [format "%-6s %-14s %-14s %7s %10s" chain input output flops "wire_um"]
foreach entry $chains {
  lassign $entry name scan_in scan_out insts
  set length 0.0
  set previous ""
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if { $previous != "" } {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    puts $order "$name [$inst getName]"
  }
  puts $summary [format "%-6s %-14s %-14s %7d %10.0f" $name $scan_in $scan_out [llength $insts] \
    [expr {$length / [$block getDbUnitsPerMicron]}]]
  puts "scan_stitch: chain $name $scan_in -> $scan_out, [llength $insts] flops"
}
close $summary
close $order

check_supplies
read_constraints
check_constraints

write_stage $::env(RESULTS_DIR)/6_scan_stitch.odb
