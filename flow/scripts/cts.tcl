# Clock trees

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage cts $::env(RESULTS_DIR)/8_detail_place.odb
read_constraints
check_macros

set block [ord::get_db_block]

# Detach the SRAM clock pins, because the tree builder would give the
# macros a tree of their own, clocked well ahead of their registers
set macro_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: detached [llength $macro_pins] SRAM clock pins"

# Build both trees
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -apply_ndr root_only -repair_clock_nets

# Collect the leaf nets that the port reaches through tree buffers only,
# which leaves out every branch behind a clock gate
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
    } else {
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
  $iterm connect $best
  puts [format "cts: %s/clk on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose
check_supplies

write_stage $::env(RESULTS_DIR)/9_cts.odb
