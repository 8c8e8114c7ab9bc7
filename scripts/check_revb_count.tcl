# Revision B instance count

# The specification's limit on instances added, resized, moved or removed
set limit 1500

set failures 0
proc fail { message } {
  puts "check_revb_count: FAIL: $message"
  incr ::failures
}
foreach name {CHECK_ODB CHECK_BASE_ODB CHECK_RECORD} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "check_revb_count: FAIL: $name is not given or does not exist"
    exit 1
  }
}

# Note each instance's cell and place, fill aside
proc instances { file } {
  puts "check_revb_count: reading $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $found
}
set base [instances $::env(CHECK_BASE_ODB)]
set revb [instances $::env(CHECK_ODB)]

# Compare by name
set counts [dict create added 0 resized 0 moved 0 removed 0]
set touched [dict create]
dict for {name place} $revb {
  if { ![dict exists $base $name] } {
    dict set touched $name added
    dict incr counts added
    continue
  }
  lassign $place master x y orient
  lassign [dict get $base $name] old_master old_x old_y old_orient
  set changes {}
  if { $master != $old_master } {
    lappend changes resized
  }
  if { $x != $old_x || $y != $old_y || $orient != $old_orient } {
    lappend changes moved
  }
  if { $changes != {} } {
    dict set touched $name [join $changes " and "]
    foreach change $changes {
      dict incr counts $change
    }
  }
}
dict for {name place} $base {
  if { ![dict exists $revb $name] } {
    dict set touched $name removed
    dict incr counts removed
  }
}
set total [dict size $touched]
puts [format "check_revb_count: %d instances touched: %d added, %d resized, %d moved, %d removed" $total \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed]]
if { $total > $limit } {
  fail "$total instances touched, over the limit of $limit"
}

# Hold the record to exactly these instances and changes
set channel [open $::env(CHECK_RECORD)]
set lines [split [string trim [read $channel]] \n]
close $channel
set recorded [dict create]
foreach line $lines {
  if { [string match #* $line] || [string match instance,* $line] } {
    continue
  }
  set fields [split $line ,]
  if { [llength $fields] != 8 } {
    fail "[file tail $::env(CHECK_RECORD)]: unreadable line '$line'"
    continue
  }
  dict set recorded [lindex $fields 0] [lindex $fields 1]
}
set differences {}
dict for {name change} $touched {
  if { ![dict exists $recorded $name] } {
    lappend differences "$name ($change) is not recorded"
  } elseif { [dict get $recorded $name] != $change } {
    lappend differences "$name is recorded as [dict get $recorded $name], not $change"
  }
}
dict for {name change} $recorded {
  if { ![dict exists $touched $name] } {
    lappend differences "$name is recorded as $change but unchanged"
  }
}
if { $differences != {} } {
  fail "[file tail $::env(CHECK_RECORD)] differs from the databases in [llength $differences] instances, such as [lrange $differences 0 2]"
} else {
  puts "check_revb_count: [file tail $::env(CHECK_RECORD)] lists the same [dict size $recorded] instances"
}

if { $failures > 0 } {
  puts "check_revb_count: FAIL, $failures failures"
  exit 1
}
puts "check_revb_count: PASS, $total of at most $limit instances touched"
