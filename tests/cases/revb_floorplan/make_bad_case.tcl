# Bad cases for the revision B macros and pins

# Writes BAD_ODB: the revision B database GOOD_ODB with one fault of kind
# BAD_CASE.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set case $::env(BAD_CASE)
puts "make_bad_case: $case from $::env(GOOD_ODB)"

# Move every pin shape of a port by dx along the edge
proc shift_pin { name dx } {
  foreach pin [[$::block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      set rect [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$rect
    }
  }
}

switch $case {
  macro_moved {
    # Move the pT SRAM one strap pitch west
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == "fakeram_256x64" } {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 2700}] $y
        $inst setPlacementStatus FIRM
      }
    }
  }
  stub_pin_moved {
    # Move stub_data[0] two tracks east
    shift_pin {stub_data[0]} 96
  }
  candidate_bits_swapped {
    # Put cand_data[10] west of cand_data[11]
    shift_pin {cand_data[10]} -384
    shift_pin {cand_data[11]} 384
  }
  candidate_bus_west {
    # Move the whole candidate bus 20 um west
    foreach bterm [$block getBTerms] {
      if { [string match cand_* [$bterm getName]] } {
        shift_pin [$bterm getName] -20000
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
