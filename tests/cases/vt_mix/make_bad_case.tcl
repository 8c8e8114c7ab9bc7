# Bad Vt mix cases

# Writes BAD_ODB: the database GOOD_ODB with one fault of kind BAD_CASE.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set case $::env(BAD_CASE)
puts "make_bad_case: $case from $::env(GOOD_ODB)"

switch $case {
  slvt_over {
    # Swap LVT cells for their SLVT twins until 40% of the cells are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
        continue
      }
      lappend cells $inst
      if { [string match *_SL [$master getName]] } {
        incr slvt
      }
    }
    set wanted [expr {int(0.40 * [llength $cells])}]
    foreach inst $cells {
      if { $slvt >= $wanted } {
        break
      }
      set name [[$inst getMaster] getName]
      if { ![string match *_L $name] || [$inst isDoNotTouch] } {
        continue
      }
      set twin [[ord::get_db] findMaster "[string range $name 0 end-1]SL"]
      if { $twin != "NULL" && [$inst swapMaster $twin] } {
        incr slvt
      }
    }
    puts "make_bad_case: $slvt of [llength $cells] cells are SLVT"
  }
  default {
    puts "make_bad_case: unknown case $case"
    exit 1
  }
}

write_db $::env(BAD_ODB)
puts "make_bad_case: wrote $::env(BAD_ODB)"
