# Common stage setup

# Read the synthesis and platform settings; those that make passes win
set stage_settings [array get ::env]
source $::env(OBJECTS_DIR)/vars.tcl
array set ::env $stage_settings
source $::env(PLATFORM_TCL)
set_thread_count $::env(NUM_CORES)

# Fail the stage with a message that names it
proc stage_error { message } {
  puts "ERROR: $::stage_name: $message"
  exit 1
}

# Read both corners, then the database of the previous stage
proc load_stage { name odb } {
  set ::stage_name $name
  set ::stage_start [clock seconds]
  puts "$name: reading $odb"
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $odb
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(SET_RC_TCL)

  # Estimate clock nets on M5, whose resistance is 19 ohm/um against the
  # platform's 51 for every clock wire.
  set_wire_rc -clock -layer M5
  if { [[ord::get_db_block] getRows] != {} } {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

# Read the functional constraints; any warning while reading is an error,
# so that a constraint that matches nothing stops the flow.
proc read_constraints { } {
  puts "$::stage_name: reading $::env(FUNC_SDC)"
  utl::redirectStringBegin
  read_sdc $::env(FUNC_SDC)
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if { [regexp -line {^\[WARNING[^\n]*} $text line] } {
    stage_error "constraints: $line"
  }
}

# Stop on any unconstrained endpoint, unclocked register or loop. Before
# the chains are stitched, scan inputs are open and may be passed over.
proc check_constraints { {open_scan_inputs 0} } {
  utl::redirectStringBegin
  check_setup -verbose
  set text [string trim [utl::redirectStringEnd]]
  set problems {}
  set header ""
  set items {}
  foreach line [concat [split $text \n] [list "Warning: end"]] {
    if { [regexp {^\s} $line] } {
      set pin [string trim $line]
      if { !($open_scan_inputs && [string match */SI $pin]) } {
        lappend items $pin
      }
      continue
    }
    if { $header != "" && ($items != {} || ![string match "*unconstrained endpoints*" $header]) } {
      lappend problems "$header [lrange $items 0 4]"
    }
    set header $line
    set items {}
  }
  foreach problem $problems {
    puts "ERROR: $::stage_name: check_setup: $problem"
  }
  if { $problems != {} } {
    exit 1
  }
}

# Connect every supply pin and stop on any unconnected one
proc check_supplies { } {
  global_connect
  foreach net {VDD VSS} {
    if { [[ord::get_db_block] findNet $net] == "NULL" } {
      stage_error "supply net $net missing"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        stage_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}

# Stop on a macro outside the core, off R0 or overlapping another
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      stage_error "macro $name is not fixed"
    }
    if { [$inst getOrient] != "R0" } {
      stage_error "macro $name is turned [$inst getOrient]"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      stage_error "macro $name lies outside the core"
    }
    foreach other $macros {
      lassign $other other_name x1 y1 x2 y2
      if { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] } {
        stage_error "macros $name and $other_name overlap"
      }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "$::stage_name: [llength $macros] macros placed legally"
}

# Repair hold with a wider margin at the SRAM inputs. Their short input
# nets read up to 15 ps faster once extracted than the estimate shows at
# the fast corner (route-1), against up to 8 ps at register inputs.
proc repair_hold { } {
  set clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $clock_pins
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  unset_clock_uncertainty -hold $clock_pins
}

# Write the database and report the stage's runtime
proc write_stage { odb } {
  write_db $odb
  set seconds [expr {[clock seconds] - $::stage_start}]
  puts "$::stage_name: wrote $odb in $seconds s"
}
