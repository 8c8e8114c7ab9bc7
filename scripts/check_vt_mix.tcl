# SLVT share check

# Limit from the specification, in percent of standard cells
set max_slvt_share 35.0

if { ![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)] } {
  puts "check_vt_mix: FAIL: CHECK_ODB is not given or does not exist"
  exit 1
}
puts "check_vt_mix: reading $::env(CHECK_ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_ODB)
set block [[$db getChip] getBlock]

# Count standard cells by threshold voltage. Taps, fill and decaps are left
# out, because they switch nothing and the fill comes in both flavours.
set counts [dict create]
set cells 0
set slvt 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    incr skipped
    continue
  }
  set name [$master getName]
  if { [regexp {_ASAP7_75t_(\w+)$} $name -> flavour] } {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
  incr cells
  if { [string match *_SL $name] } {
    incr slvt
  }
}
puts "check_vt_mix: $cells standard cells by flavour: $counts; $skipped taps, fill and decaps left out"

if { $cells == 0 } {
  puts "check_vt_mix: FAIL: no standard cells found"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
if { $share > $max_slvt_share } {
  puts [format "check_vt_mix: FAIL: SLVT share %.2f%% (%d of %d cells), over %.0f%%" $share $slvt $cells $max_slvt_share]
  exit 1
}
puts [format "check_vt_mix: SLVT share %.2f%% (%d of %d cells), at most %.0f%%" $share $slvt $cells $max_slvt_share]
puts "check_vt_mix: PASS"
