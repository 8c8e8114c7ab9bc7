# Bad cases for the revision B study

# Writes BAD_ODB: the database GOOD_ODB with one fault of kind BAD_CASE.
# Routing is removed, so that every case is timed from placement; none of
# the faults depends on the parasitics.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set case $::env(BAD_CASE)
puts "make_bad_case: $case from $::env(GOOD_ODB)"

foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

switch $case {
  candidate_driver_cut {
    # Disconnect the driver of cand_data[5], so that the port has no path
    foreach iterm [[[$block findBTerm {cand_data[5]}] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm disconnect
      }
    }
  }
  default {
    puts "make_bad_case: unknown case $case"
    exit 1
  }
}

write_db $::env(BAD_ODB)
puts "make_bad_case: wrote $::env(BAD_ODB)"
