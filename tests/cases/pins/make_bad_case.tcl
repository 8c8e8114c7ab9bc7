# Bad pin cases for the final layout

# Writes BAD_ODB: the database GOOD_ODB with one fault of kind BAD_CASE.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set case $::env(BAD_CASE)
puts "make_bad_case: $case from $::env(GOOD_ODB)"

# Give a port the shape and layer of another, moved by dx along the edge
proc move_pin { name model dx } {
  set model_box [lindex [[lindex [[$::block findBTerm $model] getBPins] 0] getBoxes] 0]
  set pin [lindex [[$::block findBTerm $name] getBPins] 0]
  foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $pin [$model_box getTechLayer] [expr {[$model_box xMin] + $dx}] [$model_box yMin] \
    [expr {[$model_box xMax] + $dx}] [$model_box yMax]
}

# Swap the places of two ports on the same layer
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
  clock_north {
    # Put clk_core on the free east part of the north edge, 100 um east of cand_data[63]
    move_pin clk_core {cand_data[63]} [expr {100 * [$block getDbUnitsPerMicron]}]
  }
  candidate_bits_swapped {
    # Put cand_data[11] west of cand_data[10]
    swap_pins {cand_data[10]} {cand_data[11]}
  }
  default {
    puts "make_bad_case: unknown case $case"
    exit 1
  }
}

write_db $::env(BAD_ODB)
puts "make_bad_case: wrote $::env(BAD_ODB)"
