# Liberty timing model at one corner

set check_name write_timing_view
source [file join [file dirname [info script]] timing_corner.tcl]

# Check the inputs
foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_LIBERTY VIEWS_THREADS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    session_fail "$name is not given"
  }
}
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set start [clock seconds]

# Refuse constraints with a driving cell, because the driver's delay on the
# clock pins would enter every arc of the model and hide hold at chip level
set stream [open $::env(VIEWS_SDC)]
set sdc_text [read $stream]
close $stream
if { [regexp -line {^\s*set_driving_cell\M.*$} $sdc_text line] } {
  session_fail "$::env(VIEWS_SDC) sets a driving cell: $line"
}

# Read one corner only, because with several loaded the fast model takes
# the slow corner's clock-to-output
load_corner $corner $::env(VIEWS_ODB)
load_parasitics $::env(VIEWS_SPEF)
load_constraints $::env(VIEWS_SDC)

# Report the slack that the model rests on
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "write_timing_view: %s worst setup slack %.1f ps, hold %.1f ps" $corner $setup $hold]

# Write the model; the writer leaves the on-chip variation derates out
set cell [[ord::get_db_block] getName]
set library "${cell}_[string tolower $corner]"
file mkdir [file dirname $::env(VIEWS_LIBERTY)]
write_timing_model -library_name $library -cell_name $cell $::env(VIEWS_LIBERTY)
if { ![file exists $::env(VIEWS_LIBERTY)] || [file size $::env(VIEWS_LIBERTY)] == 0 } {
  session_fail "no model written to $::env(VIEWS_LIBERTY)"
}

# Turn the supply ports into supply pins. The model writer lists them as
# inputs with no arc, which a chip netlist without supplies cannot connect.
set stream [open $::env(VIEWS_LIBERTY)]
set text [read $stream]
close $stream
if { ![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage] } {
  session_fail "no nominal voltage in the model"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set pin_group "    pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_type [expr {$type == "POWER" ? "primary_power" : "primary_ground"}]
  set pg_pin "    pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
  if { [regsub $pin_group $text $pg_pin text] != 1 } {
    session_fail "supply $name is not a plain input pin of the model"
  }
  append maps "  voltage_map($name, [expr {$type == "POWER" ? $voltage : 0}]);\n"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n$maps" text

# Give the cell the die's area; the writer sums the instances' areas and
# leaves the attribute without its semicolon
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if { [regsub -line {^(\s*area\s*:)\s*[0-9.]+\s*;?\s*$} $text "\\1 $area;" text] != 1 } {
  session_fail "no cell area in the model"
}
set stream [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $stream $text
close $stream
puts "write_timing_view: wrote $::env(VIEWS_LIBERTY) ($library) in [expr {[clock seconds] - $start}] s"
puts "write_timing_view: PASS"
