# Outline and final utilization check

set failures 0
proc pass { message } {
  puts "check_outline: pass: $message"
}
proc fail { message } {
  puts "check_outline: FAIL: $message"
  incr ::failures
}

# Frozen outline, width and height in um
foreach name {CHECK_ODB FROZEN_DIE_UM FROZEN_CORE_UM} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "check_outline: FAIL: $name is not given"
    exit 1
  }
}
if { ![file exists $::env(CHECK_ODB)] } {
  puts "check_outline: FAIL: $::env(CHECK_ODB) does not exist"
  exit 1
}
lassign $::env(FROZEN_DIE_UM) frozen_die_width frozen_die_height
lassign $::env(FROZEN_CORE_UM) frozen_core_width frozen_core_height

puts "check_outline: reading $::env(CHECK_ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr {double($value) / $::dbu}]
}

# Outline against the frozen figures, to the database unit
set tolerance [expr {0.5 / $dbu}]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box frozen_width frozen_height} [list die $die $frozen_die_width $frozen_die_height \
    core $core $frozen_core_width $frozen_core_height] {
  set width [um [$box dx]]
  set height [um [$box dy]]
  if { abs($width - $frozen_width) > $tolerance || abs($height - $frozen_height) > $tolerance } {
    fail [format "%s is %.3f x %.3f um, frozen at %.3f x %.3f um" $name $width $height \
      $frozen_width $frozen_height]
  } else {
    pass [format "%s %.3f x %.3f um, as frozen" $name $width $height]
  }
}
if { abs([um [$core dx]] - 2.0 * [um [$core dy]]) > $tolerance } {
  fail [format "core is %.3f x %.3f um, not 2:1 with the long edge north" [um [$core dx]] [um [$core dy]]]
} else {
  pass "core is 2:1 with the long edge north"
}
if { [$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || \
     [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax] } {
  fail "core reaches outside the die"
}

# Sum cells, taps and macros; fill and decaps are left out, because they
# only take up the space that the others leave
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    set kind macros
  } elseif { $type == "CORE_WELLTAP" } {
    set kind taps
  } elseif { $type == "CORE_SPACER" } {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr counts $kind
}
dict for {kind area} $areas {
  puts [format "check_outline: %-6s %6d instances, %9.1f um2" $kind [dict get $counts $kind] $area]
}

# Report utilization over the core; the 48% target holds at floorplan only
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
if { [dict get $counts cells] == 0 || $core_area <= 0.0 } {
  fail "no standard cells or no core area to measure"
} else {
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "check_outline: utilization %.2f%% (%.1f um2 of cells, taps and macros over %.1f um2 of core)" \
    $utilization $used $core_area]
}

if { $failures } {
  puts "check_outline: FAIL ($failures)"
  exit 1
}
puts "check_outline: PASS"
