# Clock trees

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage cts $::env(RESULTS_DIR)/8_detail_place.odb
read_constraints
check_macros

set block [ord::get_db_block]

# Detach the SRAM clock pins, because the tree builder would give the
# macros a tree of their own, clocked well ahead of their registers. An
# SRAM behind its own clock gate stays on the gate, and the gate's clock
# pin is detached instead, so that the gate hangs on a register leaf.
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set gate ""
  foreach pin [[$iterm getNet] getITerms] {
    if { [$pin isOutputSignal] && [regexp {^ICG} [[[$pin getInst] getMaster] getName]] } {
      set gate [$pin getInst]
    }
  }
  if { $gate != "" } {
    set iterm [$gate findITerm CLK]
  }
  lappend macro_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: detached [llength $macro_pins] SRAM clock pins or SRAM clock gates"

# Build both trees
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -apply_ndr root_only -repair_clock_nets

# Collect the leaf nets that the port reaches through tree buffers only
# and that clock flops, which leaves out every branch behind a clock gate
# and the nets that feed the gates
proc ungated_leaves { net } {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match BUF* [$master getName]] && [$master getType] == "CORE" } {
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        set leaves [concat $leaves [ungated_leaves [$output getNet]]]
      }
    } elseif { [$master isSequential] && ![regexp {^ICG} [$master getName]] } {
      incr sinks
    }
  }
  if { $sinks > 0 } {
    lappend leaves $net
  }
  return $leaves
}

# Hang each SRAM on the nearest leaf of the register tree
foreach entry $macro_pins {
  lassign $entry iterm root_name
  set leaves [ungated_leaves [$block findNet $root_name]]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  if { $best == "" } {
    stage_error "no leaf of $root_name for [[$iterm getInst] getName]"
  }

  # Put an SRAM's gate in the place of the leaf buffer, on that buffer's
  # input net, and size it for the macro's 25 fF clock pin, so that the
  # macro is clocked with the leaf's flops and not a gate delay later
  set inst [$iterm getInst]
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    foreach driver [$best getITerms] {
      if { [$driver isOutputSignal] } {
        set best [[[$driver getInst] findITerm A] getNet]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
  }
  $iterm connect $best
  puts [format "cts: %s/%s (%s) on %s, %.1f um from the leaf driver" [$inst getName] [[$iterm getMTerm] getName] \
    [[$inst getMaster] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# The scan flops that a net reaches, through buffers
proc scan_successor { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDFH} $master] && [[$iterm getMTerm] getName] == "SI" } {
      return $inst
    }
    if { [regexp {^BUF} $master] } {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if { $found != "" } {
        return $found
      }
    }
  }
  return ""
}

# Take out buffers that drive nothing any more
proc remove_unloaded_buffers { } {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$::block getInsts] {
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net != "NULL" && ([$net getBTerms] != {} || [llength [$net getITerms]] > 1) } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Reorder each chain so that flops on one clock leaf follow each other.
# Location stitching crosses leaves at most links, and every link between
# leaves needs hold buffers for the skew. The leaves keep the order of the
# serpentine, at their members' mean position, and so do the flops within
# a leaf.
set chain_ports {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend chain_ports [list scan_ring_in scan_ring_out]
set order_file [open $::env(REPORTS_DIR)/scan_chains_order.txt w]
foreach entry $chain_ports {
  lassign $entry scan_in scan_out
  set flops {}
  set net [[$block findBTerm $scan_in] getNet]
  set flop [scan_successor $net]
  set head_net [[$flop findITerm SI] getNet]
  while { $flop != "" } {
    lappend flops $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  set out_buffer [[[[$block findBTerm $scan_out] getNet] get1stITerm] getInst]
  if { ![regexp {^BUF} [[$out_buffer getMaster] getName]] } {
    stage_error "$scan_out is not driven by its buffer"
  }

  # Count the leaf changes, then sort by leaf and position
  set before 0
  set previous ""
  set index 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if { $previous != "" && $leaf != $previous } {
      incr before
    }
    set previous $leaf
    dict lappend members $leaf $index
    lappend keyed [list $leaf $index $flop]
    incr index
  }
  set sorted {}
  foreach item $keyed {
    lassign $item leaf index flop
    set positions [dict get $members $leaf]
    set mean [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}]
    lappend sorted [list $mean $leaf $index $flop]
  }
  set sorted [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $sorted]]]
  set ordered [lmap item $sorted { lindex $item 3 }]

  # Keep a flop whose output is a port off the end of the chain
  set last [lindex $ordered end]
  if { [[[$last findITerm QN] getNet] getBTerms] != {} } {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
  }

  # Rewire the scan inputs and the output buffer
  set net $head_net
  foreach flop $ordered {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $out_buffer setDoNotTouch 0
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net
  $out_buffer setDoNotTouch 1

  set after 0
  set previous ""
  foreach flop $ordered {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if { $previous != "" && $leaf != $previous } {
      incr after
    }
    set previous $leaf
    puts $order_file "$scan_in [$flop getName]"
  }
  puts "cts: chain $scan_in, [llength $ordered] flops, $before leaf changes before, $after after"
  unset -nocomplain members keyed
}
close $order_file
puts "cts: removed [remove_unloaded_buffers] buffers left without loads"

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose
check_supplies

write_stage $::env(RESULTS_DIR)/9_cts.odb
