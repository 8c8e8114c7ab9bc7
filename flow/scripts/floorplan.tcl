# Floorplan

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage floorplan $::env(RESULTS_DIR)/1_synth.odb
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

proc dbu { value } {
  return [expr {round($value * $::dbu)}]
}

proc snap_down { value grid } {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

proc snap_up { value grid } {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

# Count cell area with a scan flop in place of every DFFHQN. The
# synchronizer flops are DFFASRHQN and keep their size.
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr scan_flops
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Take the core at 2:1 with the height that the outline froze at RTL
# freeze, when it was sized for the target utilization. The height steps by
# 2.16 um, eight rows and a whole number of M4 tracks, so that a macro flush
# with either core edge keeps its pins on track.
set step 2.16
set core_height $::env(CORE_HEIGHT)
if { abs($core_height / $step - round($core_height / $step)) > 1e-6 } {
  stage_error "core height $core_height um is not a multiple of $step um"
}
set core_width [expr {2.0 * $core_height}]
set core_left [expr {2.0 * $step}]
set core_bottom $step
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
puts [format "floorplan: cells %.1f um2 with %d scan flops, macros %.1f um2" \
  $cell_area $scan_flops $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(MAKE_TRACKS)

# Find the memories by master, in lane order
proc insts_of_master { name } {
  set names {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] == $name } {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach inst_name [lsort -dictionary $names] {
    lappend found [$::block findInst $inst_name]
  }
  return $found
}

set field_maps [insts_of_master fakeram7_256x32]
set pt_tables [insts_of_master fakeram_256x64]
set lanes [llength $field_maps]
if { $lanes == 0 || [llength $pt_tables] != 1 } {
  stage_error "expected field-map SRAMs and one pT SRAM, found $lanes and [llength $pt_tables]"
}

# Place a pin on a track of its layer, inside the die against its edge
proc place_port { name layer x y } {
  if { $layer == "M5" } {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$y - 0.048}]] \
      -pin_size {0.024 0.096}
  } else {
    place_pin -pin_name $name -layer $layer -location [list [expr {$x + 0.048}] $y] \
      -pin_size {0.096 0.024}
  }
}

# Place the candidate bus on M5 tracks, centred on the north edge
set track_m5 0.048
set north_pitch [expr {$::env(NORTH_PIN_TRACKS) * $track_m5}]
set candidate_pins [list cand_valid cand_first]
for { set bit 0 } { $bit < 64 } { incr bit } {
  lappend candidate_pins "cand_data\[$bit\]"
}
set candidate_span [expr {([llength $candidate_pins] - 1) * $north_pitch}]
set x [expr {0.012 + [snap_down [expr {$die_width / 2.0 - $candidate_span / 2.0}] $track_m5]}]
set candidate_west $x
foreach pin $candidate_pins {
  place_port $pin M5 $x $die_height
  set candidate_east $x
  set x [expr {$x + $north_pitch}]
}

# Place the stub bus west of it, leaving a gap between the buses
set stub_pins [list stub_valid stub_marker]
for { set bit 0 } { $bit < 192 } { incr bit } {
  lappend stub_pins "stub_data\[$bit\]"
}
set stub_span [expr {([llength $stub_pins] - 1) * $north_pitch}]
set x [expr {$candidate_west - $::env(NORTH_BUS_GAP) - $stub_span}]
set x [expr {0.012 + [snap_down [expr {$x - 0.012}] $track_m5]}]
if { $x < $core_left } {
  stage_error "stub bus does not fit west of the candidate bus"
}
foreach pin $stub_pins {
  place_port $pin M5 $x $die_height
  set x [expr {$x + $north_pitch}]
}

# Aim the west pins: each core chain's ports at its own band, the core
# clock, reset and test controls at mid-height, the ring group between the
# bands of chains 5 and 6
set west_targets {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend west_targets [list "scan_in\[$chain\]" [expr {$core_bottom + ($chain + 0.3) * $core_height / 8.0}]]
  lappend west_targets [list "scan_out\[$chain\]" [expr {$core_bottom + ($chain + 0.7) * $core_height / 8.0}]]
}
set middle [expr {$core_bottom + $core_height / 2.0}]
set control_pins {rst_core_n clk_core test_mode scan_enable}
set ring_pins {ring_in_first ring_in_valid}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend ring_pins "ring_in_data\[$bit\]"
}
for { set bit 0 } { $bit < 4 } { incr bit } {
  lappend ring_pins "ring_block_id\[$bit\]"
}
lappend ring_pins rst_ring_n clk_ring scan_ring_in scan_ring_out
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend ring_pins "ring_out_data\[$bit\]"
}
lappend ring_pins ring_out_valid ring_out_first
set west_pitch [expr {$::env(WEST_PIN_TRACKS) * 0.048}]
set index 0
foreach pin $control_pins {
  lappend west_targets [list $pin [expr {$middle + ($index - 1) * $west_pitch}]]
  incr index
}
set ring_centre [expr {$core_bottom + 0.75 * $core_height}]
set index 0
foreach pin $ring_pins {
  set offset [expr {($index - ([llength $ring_pins] - 1) / 2.0) * $west_pitch}]
  lappend west_targets [list $pin [expr {$ring_centre + $offset}]]
  incr index
}

# Place them south to north on M4 tracks, pushing each pin clear of the last
set last -1e9
foreach target [lsort -real -index 1 $west_targets] {
  lassign $target pin y
  set y [expr {max($y, $last + $west_pitch)}]
  set y [expr {0.012 + [snap_up [expr {$y - 0.012}] 0.048]}]
  if { $y > $core_top } {
    stage_error "west pins run past the core"
  }
  place_port $pin M4 0 $y
  set last $y
}

# Every port must now be placed
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    stage_error "port [$bterm getName] has no place"
  }
}

# Keep-out around a macro: a hard halo all round, and a soft channel in
# front of its west-edge pins where only repair buffers may go
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_PIN_CHANNEL)
proc keep_out { inst } {
  set box [$inst getBBox]
  set x1 [expr {[um [$box xMin]] - $::halo}]
  set y1 [expr {max([um [$box yMin]] - $::halo, $::core_bottom)}]
  set x2 [expr {min([um [$box xMax]] + $::halo, $::core_right)}]
  set y2 [expr {min([um [$box yMax]] + $::halo, $::core_top)}]

  odb::dbBlockage_create $::block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set pins [odb::dbBlockage_create $::block [dbu [expr {$x1 - $::channel}]] [dbu $y1] \
    [dbu $x1] [dbu $y2]]
  $pins setSoft
}

# Place the field maps flush with the south core edge, each at the east end
# of its lane column so that its pins face the lane's logic to the west.
# Each macro starts 0.7 um past an M5 strap pair, so no strap of the
# 2.7 um grid straddles the edge of its supply bars.
set strap_pitch 2.7
set strap_clear 0.7
set column [expr {$core_width / $lanes}]
set lane 0
foreach inst $field_maps {
  set width [um [[$inst getMaster] getWidth]]
  set x [expr {$core_left + $strap_clear + [snap_down [expr {($lane + 1) * $column - $width - $strap_clear}] $strap_pitch]}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $core_bottom]
  $inst setPlacementStatus FIRM
  keep_out $inst
  puts [format "floorplan: lane %d field map %s at %.3f %.3f" $lane [$inst getName] $x $core_bottom]
  incr lane
}

# Place the pT table flush with the north core edge, just east of the
# candidate pins, pins facing west towards the selector
set inst [lindex $pt_tables 0]
set master [$inst getMaster]
set x [expr {$candidate_east + $::env(PT_TABLE_GAP) - $core_left - $strap_clear}]
set x [expr {$core_left + $strap_clear + [snap_up $x $strap_pitch]}]
set y [expr {$core_top - [um [$master getHeight]]}]
$inst setOrient R0
$inst setLocation [dbu $x] [dbu $y]
$inst setPlacementStatus FIRM
keep_out $inst
puts [format "floorplan: pT table %s at %.3f %.3f" [$inst getName] $x $y]

# Keep logic off the east half of the north edge, where the revision B
# candidate pins will need room for their buffers. The blockage is soft
# because the detailed placer treats a partial one as hard, taps included.
set pt_east [um [[$inst getBBox] xMax]]
set strip [odb::dbBlockage_create $block [dbu [expr {$pt_east + $halo}]] \
  [dbu [expr {$core_top - $::env(NORTH_STRIP_DEPTH)}]] [dbu $core_right] [dbu $core_top]]
$strip setSoft

check_macros

write_stage $::env(RESULTS_DIR)/2_floorplan.odb
