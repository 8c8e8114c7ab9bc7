# Revision B macros and pins against the base

set failures 0
proc fail { message } {
  puts "check_revb_floorplan: FAIL: $message"
  incr ::failures
}
proc pass { message } {
  puts "check_revb_floorplan: pass: $message"
}
foreach name {CHECK_ODB CHECK_BASE_ODB} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "check_revb_floorplan: FAIL: $name is not given or does not exist"
    exit 1
  }
}

# Read both databases
proc load { file } {
  puts "check_revb_floorplan: reading $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set base [load $::env(CHECK_BASE_ODB)]
set revb [load $::env(CHECK_ODB)]
set dbu [$revb getDbUnitsPerMicron]
proc um { value } {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Hold every macro to its base cell, place and orientation, still fixed
set macros 0
set macros_ok 1
foreach inst [$base getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  set name [$inst getName]
  set other [$revb findInst $name]
  if { $other == "NULL" } {
    fail "macro $name is missing"
    set macros_ok 0
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$other getLocation] new_x new_y
  if { [[$other getMaster] getName] != [[$inst getMaster] getName] } {
    fail "macro $name is [[$other getMaster] getName], not [[$inst getMaster] getName]"
    set macros_ok 0
  }
  if { $new_x != $x || $new_y != $y || [$other getOrient] != [$inst getOrient] } {
    fail "macro $name moved from ([um $x], [um $y]) [$inst getOrient] to ([um $new_x], [um $new_y]) [$other getOrient]"
    set macros_ok 0
  }
  if { [$other getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$other getPlacementStatus], not fixed"
    set macros_ok 0
  }
}
set new_macros 0
foreach inst [$revb getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr new_macros
  }
}
if { $new_macros != $macros } {
  fail "revision B has $new_macros macros, the base $macros"
  set macros_ok 0
}
if { $macros == 0 } {
  fail "the base has no macros"
} elseif { $macros_ok } {
  pass "$macros macros in their base places"
}

# Give the layer and box of each pin shape of a port
proc pin_shape { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    return {}
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
proc describe { shape } {
  return [join [lmap box $shape { string cat [lindex $box 0] " " [join [lmap value [lrange $box 1 end] { um $value }] " "] }] ", "]
}

# The candidate bus in revision B order, west to east
set candidate_pins {}
for { set bit 63 } { $bit >= 0 } { incr bit -1 } {
  lappend candidate_pins "cand_data\[$bit\]"
}
lappend candidate_pins cand_first cand_valid

# Hold every other port to its base pin shapes
set ports 0
set moved 0
foreach bterm [$base getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || $name in $candidate_pins } {
    continue
  }
  incr ports
  set shape [pin_shape $base $name]
  set new_shape [pin_shape $revb $name]
  if { $new_shape != $shape } {
    fail "port $name is not where the base has it: [describe $new_shape] against [describe $shape]"
    incr moved
  }
}
foreach bterm [$revb getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$base findBTerm [$bterm getName]] == "NULL" } {
    fail "port [$bterm getName] is not in the base"
  }
}
if { $moved == 0 } {
  pass "$ports other ports where the base has them"
}

# Hold the candidate bus to the north edge, the base's layer, pin size and
# pitch, in descending order west to east, with its east pin within one
# pitch of the east core edge
set die [$revb getDieArea]
set core [$revb getCoreArea]
set base_places {}
foreach name [lreverse $candidate_pins] {
  set shape [pin_shape $base $name]
  if { [llength $shape] != 1 } {
    fail "base port $name has [llength $shape] pin shapes"
    continue
  }
  lappend base_places [lindex $shape 0]
}
set pitch ""
if { [llength $base_places] == [llength $candidate_pins] } {
  lassign [lindex $base_places 0] layer x1 y1 x2 y2
  lassign [lindex $base_places 1] - next_x1
  set pitch [expr {$next_x1 - $x1}]
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
}
set bus_ok [expr {$pitch != ""}]
set last ""
foreach name $candidate_pins {
  set shape [pin_shape $revb $name]
  if { [llength $shape] != 1 } {
    fail "port $name has [llength $shape] pin shapes"
    set bus_ok 0
    continue
  }
  lassign [lindex $shape 0] new_layer new_x1 new_y1 new_x2 new_y2
  if { $new_y2 != [$die yMax] } {
    fail "$name is not on the north edge"
    set bus_ok 0
  }
  if { $pitch == "" } {
    continue
  }
  if { $new_layer != $layer || $new_x2 - $new_x1 != $width || $new_y2 - $new_y1 != $height } {
    fail "$name is a [um [expr {$new_x2 - $new_x1}]] x [um [expr {$new_y2 - $new_y1}]] um pin on $new_layer, not [um $width] x [um $height] um on $layer as in the base"
    set bus_ok 0
  }
  if { $last != "" && $new_x1 - $last != $pitch } {
    fail "$name is not one base pitch ([um $pitch] um) east of $last_name, but [um [expr {$new_x1 - $last}]] um"
    set bus_ok 0
  }
  set last $new_x1
  set last_name $name
}
if { $last != "" && $pitch != "" && ([$core xMax] - ($last + $width) >= $pitch || $last + $width > [$core xMax]) } {
  fail "candidate bus ends at [um [expr {$last + $width}]] um, not within one pitch ([um $pitch] um) inside the east core edge at [um [$core xMax]] um"
  set bus_ok 0
}
if { $bus_ok } {
  pass "candidate bus on the north edge from [um [lindex [lindex [pin_shape $revb [lindex $candidate_pins 0]] 0] 1]] to [um [expr {$last + $width}]] um, cand_data\[63\] down to cand_valid at the base pitch"
}

if { $failures > 0 } {
  puts "check_revb_floorplan: FAIL, $failures failures"
  exit 1
}
puts "check_revb_floorplan: PASS"
