# Self-contained constraints of one mode

set check_name write_mode_sdc
source [file join [file dirname [info script]] timing_corner.tcl]

# Check the inputs
foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_MODE VIEWS_CORNER VIEWS_SDC_OUT VIEWS_SLACK VIEWS_THREADS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    session_fail "$name is not given"
  }
}
set_thread_count $::env(VIEWS_THREADS)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set start [clock seconds]

# Time the mode with its own constraints. load_constraints sets
# ::clock_tree_built first, so that at_mean_arrival names a reference
# register of the routed tree rather than the bare clock.
load_corner $corner $::env(VIEWS_ODB)
load_parasitics $::env(VIEWS_SPEF)
load_constraints $::env(VIEWS_SDC)
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "write_mode_sdc: %s at %s, worst setup slack %.3f ps, hold %.3f ps" $mode $corner $setup $hold]

# Write the constraints as the timer holds them
set output $::env(VIEWS_SDC_OUT)
file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 4 $output.part
if { ![file exists $output.part] || [file size $output.part] == 0 } {
  session_fail "write_sdc wrote nothing to $output.part"
}

# Name the reference registers of the port budgets
set stream [open $output.part]
set text [read $stream]
close $stream
set references [dict create]
foreach {-> clock pin} [regexp -all -inline -line \
    {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict lappend references $clock $pin
}
if { [dict size $references] == 0 } {
  session_fail "no port budget has a reference pin, so the clock tree was not seen"
}
dict for {clock pins} $references {
  set pins [lsort -unique $pins]
  if { [llength $pins] != 1 } {
    session_fail "$clock budgets count from [llength $pins] registers: [join $pins {, }]"
  }
  puts "write_mode_sdc: $clock budgets count from [lindex $pins 0]"
}

# Add a title and keep the slack for the comparison
set stream [open $output.part w]
puts $stream "# $mode mode constraints, resolved on the routed layout at $corner"
puts -nonewline $stream $text
close $stream
set stream [open $::env(VIEWS_SLACK) w]
puts $stream [format "%s %s %.4f %.4f" $mode $corner $setup $hold]
close $stream
file rename -force $output.part $output
puts "write_mode_sdc: wrote $output in [expr {[clock seconds] - $start}] s"
puts "write_mode_sdc: PASS"
