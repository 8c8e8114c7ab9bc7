# Parasitic extraction of the final layout

set check_name extract_final
source [file join [file dirname [info script]] timing_corner.tcl]

foreach name {CHECK_ODB CHECK_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    session_fail "$name is not given"
  }
}
if { ![file exists $::env(CHECK_ODB)] } {
  session_fail "$::env(CHECK_ODB) does not exist"
}
puts "extract_final: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)

# Remove an old SPEF, so that an unrouted database is never timed with it
file delete -force $::env(CHECK_SPEF)
if { ![is_routed [ord::get_db_block]] } {
  puts "extract_final: note: the database is not routed, so the timing checks will estimate parasitics from placement"
  puts "extract_final: PASS"
  exit 0
}
extract_to_spef $::env(CHECK_SPEF)
puts "extract_final: PASS"
