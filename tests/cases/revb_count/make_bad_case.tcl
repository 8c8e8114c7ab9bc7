# Bad cases for the revision B instance count

# Writes BAD_ODB and BAD_RECORD: the revision B database GOOD_ODB and its
# record GOOD_RECORD with one fault of kind BAD_CASE.
set case $::env(BAD_CASE)
puts "make_bad_case: $case from $::env(GOOD_ODB)"

switch $case {
  too_many_moved {
    # Move 1,500 standard cells one site east
    read_db $::env(GOOD_ODB)
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] != "CORE" || $moved == 1500 } {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 54}] $y
      incr moved
    }
    write_db $::env(BAD_ODB)
    file copy -force $::env(GOOD_RECORD) $::env(BAD_RECORD)
  }
  record_missing_row {
    # Leave the last instance out of the record
    file copy -force $::env(GOOD_ODB) $::env(BAD_ODB)
    set channel [open $::env(GOOD_RECORD)]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set channel [open $::env(BAD_RECORD) w]
    puts $channel [join [lrange $lines 0 end-1] \n]
    close $channel
  }
  default {
    puts "make_bad_case: unknown case $case"
    exit 1
  }
}
puts "make_bad_case: wrote $::env(BAD_ODB) and $::env(BAD_RECORD)"
