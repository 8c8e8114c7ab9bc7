# Timing from resolved constraints against the original

set check_name compare_mode_sdc
source [file join [file dirname [info script]] timing_corner.tcl]

# Check the inputs
foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_SLACK VIEWS_THREADS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    session_fail "$name is not given"
  }
}
set_thread_count $::env(VIEWS_THREADS)
set sdc $::env(VIEWS_SDC)
set start [clock seconds]

# Read the slack of the original constraints
if { ![file exists $::env(VIEWS_SLACK)] } {
  session_fail "$::env(VIEWS_SLACK) does not exist"
}
set stream [open $::env(VIEWS_SLACK)]
set record [string trim [read $stream]]
close $stream
if { [llength $record] != 4 || ![string is double [lindex $record 2]] || ![string is double [lindex $record 3]] } {
  session_fail "unparsed slack record '$record' in $::env(VIEWS_SLACK)"
}
lassign $record mode corner original_setup original_hold

# Refuse a file that still needs the sign-off helper
if { ![file exists $sdc] } {
  session_fail "$sdc does not exist"
}
set stream [open $sdc]
set number 0
while { [gets $stream line] >= 0 } {
  incr number
  if { [regexp {^\s*source\M} $line] || [regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line] } {
    close $stream
    session_fail "$sdc line $number needs the sign-off helper: $line"
  }
}
close $stream
puts "compare_mode_sdc: $sdc sources no file ($number lines)"

# Time the mode from the resolved constraints alone
load_corner $corner $::env(VIEWS_ODB)
load_parasitics $::env(VIEWS_SPEF)
load_constraints $sdc
if { [info commands ::clock_arrival::measure] != "" } {
  session_fail "the sign-off helper was loaded while $sdc was read"
}
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]

# Compare within 0.1 ps
set failed 0
foreach {check original resolved} [list setup $original_setup $setup hold $original_hold $hold] {
  set difference [expr {abs($resolved - $original)}]
  set verdict [expr {$difference <= 0.1 ? "equal" : "DIFFERENT"}]
  puts [format "compare_mode_sdc: %s at %s, worst %s slack %.3f ps original, %.3f ps resolved, %s" \
    $mode $corner $check $original $resolved $verdict]
  if { $difference > 0.1 } {
    set failed 1
  }
}
if { $failed } {
  session_fail "timing from $sdc differs from the original by more than 0.1 ps"
}
puts "compare_mode_sdc: compared in [expr {[clock seconds] - $start}] s"
puts "compare_mode_sdc: PASS"
