# Base layout at the revision B port budgets

set check_name check_revb_base
source [file join [file dirname [info script]] timing_corner.tcl]

foreach name {CHECK_ODB CHECK_CORNER CHECK_SDC CHECK_BASE_SDC CHECK_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    session_fail "$name is not given"
  }
}
set corner $::env(CHECK_CORNER)
set sides [dict create SS max FF min]
if { ![dict exists $sides $corner] } {
  session_fail "corner $corner is not SS (setup) or FF (hold)"
}
set side [dict get $sides $corner]
set check [expr {$side == "max" ? "setup" : "hold"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
file mkdir $::env(CHECK_OUT)

# Hold the revision B constraints to the functional ones: apart from
# comments, only the two budget lines may differ
proc sdc_lines { file } {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if { $line != "" && ![string match #* $line] } {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}
foreach file [list $::env(CHECK_SDC) $::env(CHECK_BASE_SDC)] {
  if { ![file exists $file] } {
    session_fail "$file does not exist"
  }
}
set revb_lines [sdc_lines $::env(CHECK_SDC)]
set base_lines [sdc_lines $::env(CHECK_BASE_SDC)]
set expected [dict create \
  {set_input_delay {*}$core_edge -max 450 $stub_ports} {set_input_delay {*}$core_edge -max 550 $stub_ports} \
  {set_output_delay {*}$core_edge -max 400 $cand_ports} {set_output_delay {*}$core_edge -max 500 $cand_ports}]
if { [llength $revb_lines] != [llength $base_lines] } {
  session_fail "[file tail $::env(CHECK_SDC)] has [llength $revb_lines] constraint lines, [file tail $::env(CHECK_BASE_SDC)] [llength $base_lines]"
}
set changed 0
foreach revb $revb_lines base $base_lines {
  if { $revb == $base } {
    continue
  }
  if { ![dict exists $expected $base] || [dict get $expected $base] != $revb } {
    session_fail "[file tail $::env(CHECK_SDC)] differs from [file tail $::env(CHECK_BASE_SDC)] beyond the two budgets: '$revb' against '$base'"
  }
  incr changed
}
if { $changed != 2 } {
  session_fail "[file tail $::env(CHECK_SDC)] changes $changed of the two budget lines"
}
puts "check_revb_base: [file tail $::env(CHECK_SDC)] is [file tail $::env(CHECK_BASE_SDC)] with 550 ps in and 500 ps out"

load_corner $corner $::env(CHECK_ODB)
load_parasitics $spef
load_constraints $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Every port of both buses must start or end a timed path, except outputs
# tied to a constant and inputs that nothing reads
proc is_constant { port } {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return 0
  }
  set input [expr {[$bterm getIoType] == "INPUT"}]
  foreach iterm [[$bterm getNet] getITerms] {
    if { $input && [$iterm isInputSignal] } {
      return 0
    }
    if { !$input && [$iterm isOutputSignal] } {
      return [expr {[[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
    }
  }
  return $input
}
set stub_ports [get_ports {stub_valid stub_marker stub_data*}]
set cand_ports [get_ports {cand_valid cand_first cand_data*}]
set untimed {}
set constant {}
foreach port [concat $stub_ports $cand_ports] {
  set direction [expr {[get_property $port direction] == "input" ? "-from" : "-to"}]
  if { [find_timing_paths $direction $port -path_delay $side] != {} } {
    continue
  }
  if { [is_constant $port] } {
    lappend constant [get_full_name $port]
  } else {
    lappend untimed [get_full_name $port]
  }
}
puts "check_revb_base: [llength $stub_ports] stub and [llength $cand_ports] candidate ports"
if { $constant != {} } {
  puts "check_revb_base: [llength $constant] ports are tied or unread and have no path: $constant"
}
if { $untimed != {} } {
  session_fail "[llength $untimed] bus ports have no timed $check path, such as [lrange $untimed 0 4]"
}

# Find the worst slack and the failing endpoints of a group, in ps
proc worst { paths } {
  set slacks [lmap path $paths { get_property $path slack }]
  return [expr {$slacks == {} ? "" : [tcl::mathfunc::min {*}$slacks]}]
}
proc failing { args } {
  return [llength [find_timing_paths {*}$args -path_delay $::side -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
}
set groups [dict create \
  stub_in [list -from $stub_ports] \
  cand_out [list -to $cand_ports] \
  all {}]
set summary [open [file join $::env(CHECK_OUT) revb_base_$corner.txt] w]
puts $summary [format "%-6s %-5s %-8s %10s %9s" corner check group worst_ps failing]
dict for {group selection} $groups {
  set slack [worst [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]]
  if { $slack == "" } {
    session_fail "no $check path in group $group"
  }
  set line [format "%-6s %-5s %-8s %10.1f %9d" $corner $check $group $slack [failing {*}$selection]]
  puts $summary $line
  puts "check_revb_base: $line"
}
close $summary

# Keep the worst path of each bus for the ECO
report_checks -from $stub_ports -path_delay $side -format full_clock_expanded -digits 1 \
  -fields {slew cap fanout} > [file join $::env(CHECK_OUT) revb_base_${corner}_stub.rpt]
report_checks -to $cand_ports -path_delay $side -format full_clock_expanded -digits 1 \
  -fields {slew cap fanout} > [file join $::env(CHECK_OUT) revb_base_${corner}_cand.rpt]
puts "check_revb_base: parasitics $::parasitics"
puts "check_revb_base: PASS at $corner ($check), both buses timed"
