# Bad cases for the revision B port budgets

# Writes BAD_ODB and BAD_SDC, and BAD_SPEF where the case needs one: the
# revision B database GOOD_ODB, its functional constraints GOOD_SDC and its
# parasitics GOOD_SPEF with one fault of kind BAD_CASE. The wiring stays,
# so the good layout's parasitics still apply.
set case $::env(BAD_CASE)
puts "make_bad_case: $case from $::env(GOOD_ODB)"

switch $case {
  sdc_base_budgets {
    # Time with the base's budgets
    file copy -force $::env(GOOD_ODB) $::env(BAD_ODB)
    file copy -force $::env(BASE_SDC) $::env(BAD_SDC)
  }
  candidate_weak_driver {
    # Drive cand_data[40] through the weakest inverter and a hold buffer
    read_db $::env(GOOD_ODB)
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach iterm [[[$block findBTerm {cand_data[40]}] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set inverter [$iterm getInst]
      }
    }
    $buffer swapMaster [$db findMaster HB4xp67_ASAP7_75t_L]
    $inverter swapMaster [$db findMaster INVxp33_ASAP7_75t_L]
    puts "make_bad_case: [$buffer getName] is HB4xp67, [$inverter getName] INVxp33"
    write_db $::env(BAD_ODB)
    file copy -force $::env(GOOD_SDC) $::env(BAD_SDC)
  }
  candidate_net_unextracted {
    # Leave the port net of cand_data[40] out of the parasitics
    file copy -force $::env(GOOD_ODB) $::env(BAD_ODB)
    file copy -force $::env(GOOD_SDC) $::env(BAD_SDC)
    set input [open $::env(GOOD_SPEF)]
    set output [open $::env(BAD_SPEF) w]
    set index ""
    set skip 0
    while { [gets $input line] >= 0 } {
      if { $index == "" } {
        regexp {^(\*\d+) cand_data\[40\]$} $line -> index
      }
      set fields [split $line " "]
      if { $index != "" && [lindex $fields 0] == "*D_NET" && [lindex $fields 1] == $index } {
        set skip 1
      }
      if { !$skip } {
        puts $output $line
      }
      if { $skip && $line == "*END" } {
        set skip 0
      }
    }
    close $input
    close $output
    if { $index == "" } {
      puts "make_bad_case: no net cand_data\[40\] in $::env(GOOD_SPEF)"
      exit 1
    }
    puts "make_bad_case: wrote $::env(BAD_SPEF) without net $index"
  }
  default {
    puts "make_bad_case: unknown case $case"
    exit 1
  }
}
puts "make_bad_case: wrote $::env(BAD_ODB) and $::env(BAD_SDC)"
