# Bad outline cases

# Writes BAD_ODB: the database GOOD_ODB with one fault of kind BAD_CASE.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set case $::env(BAD_CASE)
puts "make_bad_case: $case from $::env(GOOD_ODB)"

set die [$block getDieArea]
set core [$block getCoreArea]
switch $case {
  core_narrow {
    # Pull the east core edge in by two placement sites
    set site [[lindex [$block getRows] 0] getSite]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
      [expr {[$core xMax] - 2 * [$site getWidth]}] [$core yMax]]
  }
  die_wide {
    # Move the east die edge out by one micron
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
      [expr {[$die xMax] + [$block getDbUnitsPerMicron]}] [$die yMax]]
  }
  default {
    puts "make_bad_case: unknown case $case"
    exit 1
  }
}

write_db $::env(BAD_ODB)
puts "make_bad_case: wrote $::env(BAD_ODB)"
