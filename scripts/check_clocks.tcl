# Clock skew and insertion delay

set check_name check_clocks
source [file join [file dirname [info script]] timing_corner.tcl]

foreach name {CHECK_ODB CHECK_CORNER CHECK_MODE CHECK_SDC CHECK_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    session_fail "$name is not given"
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
file mkdir $::env(CHECK_OUT)

load_corner $corner $::env(CHECK_ODB)
load_parasitics $spef
load_constraints $::env(CHECK_SDC)

# Free scan_enable in shift mode. OpenSTA drops the clock gate's CLK to
# GCLK arc when SE is a constant 1, which would leave the 1,656 registers
# behind the stub store's gates without a clock, although an open gate
# passes every edge.
if { $mode == "shift" } {
  unset_case_analysis [get_ports scan_enable]
}

# Time the tree as built, whatever the constraints say about propagation.
# The slack reports run the arrival search that the path queries below read.
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set block [ord::get_db_block]
set failures 0
proc fail { message } {
  puts "check_clocks: FAIL: $message"
  incr ::failures
}

# Find the early and late arrival of each clock's rising edge at a pin, in
# ps; a clock whose falling edge alone arrives is listed under fall_only
proc rise_arrivals { pin } {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge] } {
          continue
        }
        if { $edge == "v" } {
          dict set found fall_only {}
          continue
        }
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
        if { [dict exists $found $clock $side] } {
          set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
        }
        dict set found $clock $side $time
      }
      $paths finish
    }
  }
  return $found
}

# Collect the insertion delay of every register and SRAM clock pin, midway
# between early and late so that the derates cancel
set insertion [dict create]
set unclocked {}
set fall_only 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
  set arrivals [rise_arrivals $pin]
  set clocked 0
  dict for {clock sides} $arrivals {
    if { [dict exists $sides min] && [dict exists $sides max] } {
      dict lappend insertion [list $clock $kind] [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
      set clocked 1
    }
  }
  if { !$clocked } {
    lappend unclocked "[sta::get_full_name $pin] ($kind)"
    if { [dict exists $arrivals fall_only] } {
      incr fall_only
    }
  }
}
if { $unclocked != {} } {
  fail "[llength $unclocked] sinks without a propagated arrival of a rising clock edge, $fall_only of them with a falling edge only, such as [lrange $unclocked 0 2]"
}

# A built tree leaves only tree buffers on the clock port's own net
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      fail "$name: source [get_full_name $source] is not a connected port"
      continue
    }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]] } {
        incr direct
      }
    }
    if { $direct } {
      fail "$name: no clock tree, $direct sinks or gates hang on the port net"
    }
  }
  if { ![dict exists $insertion [list $name register]] && ![dict exists $insertion [list $name sram]] } {
    fail "$name reaches no register or SRAM clock pin"
  }
}

# Summarize insertion and skew over the sinks by clock and kind
set summary [open [file join $::env(CHECK_OUT) clocks_${mode}_$corner.txt] w]
puts $summary [format "%-5s %-6s %-9s %-9s %6s %8s %8s %8s %8s" mode corner clock sinks count min_ps mean_ps max_ps skew_ps]
proc summarize { clock kind values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-5s %-6s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $::mode $::corner $clock $kind \
    [llength $values] $low $mean $high [expr {$high - $low}]]
  puts $::summary $line
  puts "check_clocks: $line"
}
set clocks [lsort -unique [lmap key [dict keys $insertion] { lindex $key 0 }]]
foreach clock $clocks {
  set all {}
  foreach kind {register sram} {
    if { [dict exists $insertion [list $clock $kind]] } {
      summarize $clock $kind [dict get $insertion [list $clock $kind]]
      set all [concat $all [dict get $insertion [list $clock $kind]]]
    }
  }
  summarize $clock all $all
}

# Take the largest launch and capture skew from the timer, without the
# uncertainty that its total adds
foreach check {setup hold} {
  utl::redirectStringBegin
  report_clock_skew -$check -digits 1
  set text [utl::redirectStringEnd]
  set clock ""
  set pairs [dict create]
  foreach line [split $text \n] {
    if { [regexp {^Clock (\S+)} $line -> clock] } {
      set uncertainty 0.0
    } elseif { [regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> value] } {
      set uncertainty $value
    } elseif { $clock != "" && [regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value] } {
      dict set pairs $clock [expr {$value - $uncertainty}]
    }
  }
  foreach name $clocks {
    if { ![dict exists $pairs $name] } {
      fail "$name: no $check skew in the timer's report"
      continue
    }
    set line [format "%-5s %-6s %-9s %-9s %6s %8s %8s %8s %8.1f" $mode $corner $name "${check}_pair" - - - - \
      [dict get $pairs $name]]
    puts $summary $line
    puts "check_clocks: $line"
  }
}
close $summary
puts "check_clocks: parasitics $::parasitics"

if { $failures } {
  puts "check_clocks: FAIL ($failures) in $mode at $corner"
  exit 1
}
puts "check_clocks: PASS in $mode at $corner"
