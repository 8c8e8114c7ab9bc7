# Bad floorplan cases

# Writes BAD_ODB: the database GOOD_ODB with one fault of kind BAD_CASE.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set case $::env(BAD_CASE)
puts "make_bad_case: $case from $::env(GOOD_ODB)"

# Swap the places of two stub bus pins
proc swap_pins { first second } {
  set first_pin [lindex [[$::block findBTerm $first] getBPins] 0]
  set second_pin [lindex [[$::block findBTerm $second] getBPins] 0]
  set first_box [lindex [$first_pin getBoxes] 0]
  set second_box [lindex [$second_pin getBoxes] 0]
  set layer [$first_box getTechLayer]
  set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
  set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
  odb::dbBox_destroy $first_box
  odb::dbBox_destroy $second_box
  odb::dbBox_create $first_pin $layer {*}$second_rect
  odb::dbBox_create $second_pin $layer {*}$first_rect
}

switch $case {
  pins_swapped {
    # Put stub_data[4] west of stub_data[3]
    swap_pins {stub_data[3]} {stub_data[4]}
  }
  macro_flipped {
    # Mirror one field map so that its pins face east
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  chain_mixed {
    # Exchange the first flops of the ring chain and of core chain 0
    set ring_si [lindex [[[$block findBTerm scan_ring_in] getNet] getITerms] 0]
    set core_si [lindex [[[$block findBTerm {scan_in[0]}] getNet] getITerms] 0]
    set ring_net [$ring_si getNet]
    set core_net [$core_si getNet]
    $ring_si disconnect
    $core_si disconnect
    $ring_si connect $core_net
    $core_si connect $ring_net
  }
  default {
    puts "make_bad_case: unknown case $case"
    exit 1
  }
}

write_db $::env(BAD_ODB)
puts "make_bad_case: wrote $::env(BAD_ODB)"
