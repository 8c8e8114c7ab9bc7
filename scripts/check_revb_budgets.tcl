# Revision B port budgets on the extracted layout

set check_name check_revb_budgets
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

# Hold the revision B constraints to the base's with 550 ps in and 500 ps
# out. Comments aside, no other line may differ.
proc sdc_lines { file } {
  if { ![file exists $file] } {
    session_fail "$file does not exist"
  }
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
set revb_lines [sdc_lines $::env(CHECK_SDC)]
set base_lines [sdc_lines $::env(CHECK_BASE_SDC)]
set budgets [dict create \
  {set_input_delay {*}$core_edge -max 450 $stub_ports} {set_input_delay {*}$core_edge -max 550 $stub_ports} \
  {set_output_delay {*}$core_edge -max 400 $cand_ports} {set_output_delay {*}$core_edge -max 500 $cand_ports}]
if { [llength $revb_lines] != [llength $base_lines] } {
  session_fail "[file tail $::env(CHECK_SDC)] has [llength $revb_lines] constraint lines, the base [llength $base_lines]"
}
set changed 0
foreach revb $revb_lines base $base_lines {
  if { $revb == $base } {
    continue
  }
  if { ![dict exists $budgets $base] || [dict get $budgets $base] != $revb } {
    session_fail "[file tail $::env(CHECK_SDC)] differs from the base beyond the two budgets: '$revb' against '$base'"
  }
  incr changed
}
if { $changed != 2 } {
  session_fail "[file tail $::env(CHECK_SDC)] sets $changed of the two revision B budgets"
}
puts "check_revb_budgets: [file tail $::env(CHECK_SDC)] is the base's with 550 ps in and 500 ps out"

# Time on extracted parasitics only
load_corner $corner $::env(CHECK_ODB)
if { $spef == "" && ![is_routed [ord::get_db_block]] } {
  session_fail "the database is not routed and no SPEF is given, so there are no extracted parasitics"
}
load_parasitics $spef
load_constraints $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Require extracted parasitics on every bus path
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  session_fail "could not read the parasitic annotation report"
}
set stub_ports [get_ports {stub_valid stub_marker stub_data*}]
set cand_ports [get_ports {cand_valid cand_first cand_data*}]
set bus_pins {}
foreach port [concat $stub_ports $cand_ports] {
  set direction [expr {[get_property $port direction] == "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $direction $port -path_delay $side] {
    foreach point [get_property $path points] {
      dict set bus_pins [get_full_name [get_property $point pin]] 1
    }
  }
}
set bare {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if { [dict exists $bus_pins $pin] } {
    lappend bare $pin
  }
}
if { $bare != {} } {
  session_fail "[llength $bare] drivers on bus paths have no extracted parasitics, such as [lrange $bare 0 4]"
}
puts "check_revb_budgets: every driver on the bus paths is annotated ($unannotated unannotated elsewhere)"

# Require a timed path at every port of both buses, except outputs tied to
# a constant and inputs that nothing reads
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
puts "check_revb_budgets: [llength $stub_ports] stub and [llength $cand_ports] candidate ports"
if { $constant != {} } {
  puts "check_revb_budgets: [llength $constant] ports are tied or unread and have no path: $constant"
}
if { $untimed != {} } {
  session_fail "[llength $untimed] bus ports have no timed $check path, such as [lrange $untimed 0 4]"
}

# Judge the worst path of each bus, and keep it
set summary [open [file join $::env(CHECK_OUT) revb_budgets_$corner.txt] w]
puts $summary [format "%-6s %-5s %-8s %10s %9s" corner check group worst_ps failing]
set missed {}
foreach {group selection} [list stub_in [list -from $stub_ports] cand_out [list -to $cand_ports]] {
  set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
  if { $paths == {} } {
    session_fail "no $check path in group $group"
  }
  set slack [get_property [lindex $paths 0] slack]
  set failing [llength [find_timing_paths {*}$selection -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
  set line [format "%-6s %-5s %-8s %10.1f %9d" $corner $check $group $slack $failing]
  puts $summary $line
  puts "check_revb_budgets: $line"
  if { $slack < 0 } {
    lappend missed [format "%s %s slack %.1f ps on %d ports" $group $check $slack $failing]
  }
  report_checks {*}$selection -path_delay $side -format full_clock_expanded -digits 1 \
    -fields {slew cap fanout} > [file join $::env(CHECK_OUT) revb_budgets_${corner}_$group.rpt]
}
close $summary
if { $missed != {} } {
  session_fail "revision B budgets missed at $corner: [join $missed {; }]"
}
puts "check_revb_budgets: parasitics $::parasitics"
puts "check_revb_budgets: PASS at $corner ($check), 550 ps in and 500 ps out met"
