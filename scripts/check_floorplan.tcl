# Floorplan and scan check

# Targets from the specification
set target_utilization 48.0
set utilization_tolerance 1.0
set min_pin_channel 5.0
set min_pin_tracks 4
set min_row_length 14.0
set core_chains 8
set signal_layers {M2 M7}

set failures 0
proc pass { message } {
  puts "check_floorplan: pass: $message"
}
proc fail { message } {
  puts "check_floorplan: FAIL: $message"
  incr ::failures
}

# Read the settings the flow ran with
source $::env(OBJECTS_DIR)/vars.tcl
foreach name {CHECK_ODB CHECK_UTILIZATION_ODB} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "check_floorplan: FAIL: $name is not given or does not exist"
    exit 1
  }
}

# Hold the flow's settings to the targets
if { [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] != $signal_layers } {
  fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not [join $signal_layers { to }]"
} else {
  pass "signal layers [join $signal_layers { to }]"
}
if { $::env(CORE_UTILIZATION) != $target_utilization } {
  fail "the flow sizes the core for $::env(CORE_UTILIZATION)%, not $target_utilization%"
}
if { $::env(MACRO_PIN_CHANNEL) < $min_pin_channel } {
  fail "the flow keeps a pin channel of $::env(MACRO_PIN_CHANNEL) um, under $min_pin_channel um"
}

# Judge utilization before placement adds buffers: cells, taps and macros
# over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_UTILIZATION_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if { abs($utilization - $target_utilization) > $utilization_tolerance } {
  fail [format "utilization at floorplan %.2f%%, target %.0f%% +- %.1f" $utilization \
    $target_utilization $utilization_tolerance]
} else {
  pass [format "utilization at floorplan %.2f%%" $utilization]
}
odb::dbDatabase_destroy $floorplan_db

# Judge the rest on the database given
puts "check_floorplan: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# Outline
if { abs($die_width - 2.0 * $die_height) > 0.01 } {
  fail [format "die is %.3f x %.3f um, not 2:1 with the long edge north" $die_width $die_height]
} else {
  pass [format "die %.3f x %.3f um, 2:1, long edge north" $die_width $die_height]
}

# Ports: edge, layer and place of each
set ports [dict create]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    fail "port [$bterm getName] has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if { [$box yMax] == [$die yMax] && [$box yMin] >= [$die yMin] } {
    set edge north
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } else {
    set edge none
  }
  dict set ports [$bterm getName] [list $edge $layer $x $y]
}

# Check that a bus lies on the north edge on M5, ascending west to east
proc check_bus { name pins } {
  set last -1e9
  set ok 1
  foreach pin $pins {
    if { ![dict exists $::ports $pin] } {
      fail "$name: port $pin missing"
      return {}
    }
    lassign [dict get $::ports $pin] edge layer x y
    if { $edge != "north" || $layer != "M5" } {
      fail "$name: $pin is on the $edge edge on $layer, not north on M5"
      set ok 0
    }
    if { $x <= $last } {
      fail "$name: $pin is not east of the pin before it"
      set ok 0
    }
    set last $x
  }
  if { $ok } {
    pass "$name on the north edge on M5, ascending west to east"
  }
  return [list [lindex [dict get $::ports [lindex $pins 0]] 2] $last]
}

set stub_pins {stub_valid stub_marker}
for { set bit 0 } { $bit < 192 } { incr bit } {
  lappend stub_pins "stub_data\[$bit\]"
}
set candidate_pins {cand_valid cand_first}
for { set bit 0 } { $bit < 64 } { incr bit } {
  lappend candidate_pins "cand_data\[$bit\]"
}
lassign [check_bus "stub bus" $stub_pins] stub_west stub_east
lassign [check_bus "candidate bus" $candidate_pins] candidate_west candidate_east
if { $stub_east != "" && $candidate_west != "" } {
  if { $stub_east >= $candidate_west } {
    fail "stub bus is not west of the candidate bus"
  } elseif { $stub_east >= $die_width / 2.0 } {
    fail "stub bus reaches past the middle of the north edge"
  } else {
    pass "stub bus in the west part, west of the candidate bus"
  }
  set middle [expr {($candidate_west + $candidate_east) / 2.0}]
  if { abs($middle - $die_width / 2.0) > 1.0 } {
    fail [format "candidate bus centred at %.2f um, edge middle at %.2f um" $middle [expr {$die_width / 2.0}]]
  } else {
    pass [format "candidate bus centred on the edge midpoint (%.2f um)" $middle]
  }
}

# Every other port on the west edge on M4
set west_ok 1
dict for {pin place} $ports {
  if { $pin in $stub_pins || $pin in $candidate_pins } {
    continue
  }
  lassign $place edge layer x y
  if { $edge != "west" || $layer != "M4" } {
    fail "$pin is on the $edge edge on $layer, not west on M4"
    set west_ok 0
  }
}
if { $west_ok } {
  pass "ring, clock, reset, test and scan ports on the west edge on M4"
}

# Pins on one edge at least four tracks apart
set tracks [dict create M4 0.048 M5 0.048]
foreach edge {north west} {
  set places {}
  dict for {pin place} $ports {
    lassign $place pin_edge layer x y
    if { $pin_edge == $edge } {
      lappend places [list $pin [expr {$edge == "north" ? $x : $y}] $layer]
    }
  }
  set places [lsort -real -index 1 $places]
  set closest 1e9
  for { set index 1 } { $index < [llength $places] } { incr index } {
    set gap [expr {[lindex $places $index 1] - [lindex $places [expr {$index - 1}] 1]}]
    set closest [expr {min($closest, $gap)}]
  }
  if { $places == {} } {
    continue
  }
  set pitch [dict get $tracks [lindex $places 0 2]]
  if { $closest < $min_pin_tracks * $pitch - 1e-6 } {
    fail [format "$edge pins %.3f um apart, under %d tracks" $closest $min_pin_tracks]
  } else {
    pass [format "$edge pins at least %.3f um apart" $closest]
  }
}

# Macros by master, field maps in lane order
proc insts_of_master { name } {
  set names {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] == $name } {
      lappend names [$inst getName]
    }
  }
  return [lmap inst_name [lsort -dictionary $names] { $::block findInst $inst_name }]
}
set field_maps [insts_of_master fakeram7_256x32]
set pt_tables [insts_of_master fakeram_256x64]
set lanes [llength $field_maps]
if { $lanes < 7 || $lanes > 10 || [llength $pt_tables] != 1 } {
  fail "found $lanes field maps and [llength $pt_tables] pT tables"
}

# Field maps: R0, flush south, one in each lane column, in lane order
set column [expr {($core_right - $core_left) / max($lanes, 1)}]
set lane 0
set macros_ok 1
foreach inst $field_maps {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getOrient] != "R0" } {
    fail "field map $name is [$inst getOrient], not R0"
    set macros_ok 0
  }
  if { [$box yMin] != [$core yMin] } {
    fail "field map $name is not flush with the south core edge"
    set macros_ok 0
  }
  set west [expr {$core_left + $lane * $column}]
  set east [expr {$west + $column}]
  if { [um [$box xMin]] < $west - 1e-6 || [um [$box xMax]] > $east + 1e-6 } {
    fail [format "field map %s lies outside lane column %d (%.2f to %.2f um)" $name $lane $west $east]
    set macros_ok 0
  }
  incr lane
}
if { $macros_ok && $lanes > 0 } {
  pass "$lanes field maps R0, flush south, one in each lane column"
}

# The pT table: R0, flush north, east of the candidate pins
foreach inst $pt_tables {
  set box [$inst getBBox]
  if { [$inst getOrient] != "R0" } {
    fail "pT table is [$inst getOrient], not R0"
  } elseif { [$box yMax] != [$core yMax] } {
    fail "pT table is not flush with the north core edge"
  } elseif { $candidate_east != "" && [um [$box xMin]] <= $candidate_east } {
    fail "pT table is not east of the candidate pins"
  } else {
    pass "pT table R0, flush north, east of the candidate pins"
  }
}

# Keep-outs: a hard halo and a soft pin channel west of every macro, and
# the soft strip along the east half of the north edge
proc covered_by { kind x1 y1 x2 y2 } {
  foreach blockage [$::block getBlockages] {
    if { ($kind == "soft") != [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    if { [um [$box xMin]] <= $x1 + 1e-6 && [um [$box yMin]] <= $y1 + 1e-6 && \
         [um [$box xMax]] >= $x2 - 1e-6 && [um [$box yMax]] >= $y2 - 1e-6 } {
      return 1
    }
  }
  return 0
}
proc covered_by_any { x1 y1 x2 y2 } {
  set boxes [lmap blockage [$::block getBlockages] { $blockage getBBox }]
  for { set x [expr {$x1 + 0.05}] } { $x < $x2 } { set x [expr {$x + 0.25}] } {
    foreach y [list [expr {$y1 + 0.1}] [expr {($y1 + $y2) / 2.0}] [expr {$y2 - 0.1}]] {
      set inside 0
      foreach box $boxes {
        if { $x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]] } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        return 0
      }
    }
  }
  return 1
}
set keep_out_ok 1
foreach inst [concat $field_maps $pt_tables] {
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if { ![covered_by hard $x1 $y1 $x2 $y2] } {
    fail "macro [$inst getName] has no hard halo"
    set keep_out_ok 0
  }
  if { ![covered_by_any [expr {$x1 - $min_pin_channel}] $y1 $x1 $y2] } {
    fail "macro [$inst getName] has no soft channel of $min_pin_channel um in front of its pins"
    set keep_out_ok 0
  }
  foreach other [concat $field_maps $pt_tables] {
    set other_box [$other getBBox]
    if { $other != $inst && [um [$other_box xMax]] > $x1 - $min_pin_channel && \
         [um [$other_box xMax]] <= $x1 && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] } {
      fail "macro [$other getName] sits in the pin channel of [$inst getName]"
      set keep_out_ok 0
    }
  }
}
if { $pt_tables != {} } {
  set pt_east [um [[[lindex $pt_tables 0] getBBox] xMax]]
  if { ![covered_by soft [expr {$pt_east + 2.0}] [expr {$core_top - 2.0}] $core_right $core_top] } {
    fail "east half of the north edge has no soft blockage"
    set keep_out_ok 0
  }
}

# Rows shorter than the short-row length hold a tap or lie under a hard blockage
set taps [dict create]
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [um [$box dx]] >= $min_row_length } {
    continue
  }
  set tapped 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set tapped 1
      }
    }
  }
  if { !$tapped && ![covered_by hard [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] } {
    fail "row [$row getName] is [um [$box dx]] um long with no tap and no blockage"
    set keep_out_ok 0
  }
}
if { $keep_out_ok } {
  pass "halos, pin channels, the north-east strip and short rows are kept out"
}

# Find the clock port behind a clock pin, through gates, buffers and inverters
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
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
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Find the scan inputs and scan output ports that a net reaches, through buffers
proc scan_loads { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^SDFH} $master] && $pin == "SI" } {
      lappend found [list flop $inst]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set output [$inst findITerm Y]
      if { [$output getNet] != "NULL" } {
        set found [concat $found [scan_loads [$output getNet]]]
      }
    }
  }
  return $found
}

# Trace each chain from its input port to its output port
set chain_ports {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk_core]
}
lappend chain_ports [list scan_ring_in scan_ring_out clk_ring]
set in_chain [dict create]
set core_lengths {}
set chains_ok 1
foreach entry $chain_ports {
  lassign $entry scan_in scan_out clock
  set bterm [$block findBTerm $scan_in]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    fail "chain $scan_in: port missing or unconnected"
    set chains_ok 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  set foreign 0
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fail "chain $scan_in: after $length flops the scan path reaches [llength $loads] scan inputs or ports"
      break
    }
    lassign [lindex $loads 0] kind object
    if { $kind == "port" } {
      set ended $object
      break
    }
    if { [dict exists $in_chain $object] } {
      fail "chain $scan_in: flop [$object getName] is already in chain [dict get $in_chain $object]"
      break
    }
    dict set in_chain $object $scan_in
    set flop_clock [clock_source [$object findITerm CLK]]
    if { $flop_clock != $clock } {
      if { $foreign == 0 } {
        fail "chain $scan_in: flop [$object getName] is clocked by '$flop_clock', not $clock"
      }
      incr foreign
      set chains_ok 0
    }
    incr length
    set net [[$object findITerm QN] getNet]
    if { $net == "NULL" } {
      fail "chain $scan_in: flop [$object getName] has no scan output"
      break
    }
  }
  if { $foreign > 1 } {
    fail "chain $scan_in: $foreign flops in all on another clock"
  }
  if { $ended != $scan_out } {
    set chains_ok 0
    if { $ended != "" } {
      fail "chain $scan_in ends at $ended, not $scan_out"
    }
    continue
  }
  if { $clock == "clk_core" } {
    lappend core_lengths $length
  }
  puts "check_floorplan: chain $scan_in -> $scan_out, $length flops on $clock"
}

# Every scan flop in one chain, core chains balanced
set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    incr scan_flops
    if { ![dict exists $in_chain $inst] } {
      fail "scan flop [$inst getName] is in no chain"
      set chains_ok 0
      break
    }
  }
}
if { [llength $core_lengths] == $core_chains } {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if { $spread > 1 } {
    fail "core chains differ by $spread flops"
    set chains_ok 0
  }
}
if { $chains_ok } {
  pass "nine chains through all $scan_flops scan flops, one clock each, core chains balanced"
}

if { $failures } {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
