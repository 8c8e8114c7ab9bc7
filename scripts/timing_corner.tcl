# One-corner timing session

# Read the settings that the flow ran with
source $::env(OBJECTS_DIR)/vars.tcl
source $::env(PLATFORM_TCL)
set_thread_count 3

# Stop with a FAIL line that names the check
proc session_fail { message } {
  puts "$::check_name: FAIL: $message"
  exit 1
}

# Find whether the database has detailed routing on its signal nets
proc is_routed { block } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      return 1
    }
  }
  return 0
}

# Extract with OpenRCX and write the SPEF; ASAP7 has one rules file
proc extract_to_spef { spef } {
  puts "$::check_name: extracting parasitics with OpenRCX"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  puts "$::check_name: wrote $spef"
}

# Read the database and the Liberty of one corner (SS, TT or FF): the LVT
# and SLVT sets of the flow and the SRAMs' typical views
proc load_corner { corner odb } {
  set lists [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
  if { ![dict exists $lists $corner] } {
    session_fail "unknown corner '$corner', not one of [dict keys $lists]"
  }
  if { ![file exists $odb] } {
    session_fail "$odb does not exist"
  }
  define_corners $corner
  foreach lib [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  puts "$::check_name: reading $odb at $corner"
  read_db $odb
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
}

# Annotate parasitics: the SPEF given, else an extraction of a routed
# database, else an estimate from placement for development
proc load_parasitics { spef } {
  set block [ord::get_db_block]
  if { $spef != "" } {
    if { ![file exists $spef] } {
      session_fail "$spef does not exist"
    }
    set ::spef $spef
    set ::parasitics "extracted ([file tail $spef])"
  } elseif { [is_routed $block] } {
    set ::spef [file join $::env(CHECK_OUT) extracted_[pid].spef]
    extract_to_spef $::spef
    set ::parasitics "extracted"
  } else {
    puts "$::check_name: note: the database is not routed, so parasitics are estimated from placement"
    set ::spef ""
    set ::parasitics "estimated from placement"
  }
  annotate
}

# Read the SPEF, or estimate from placement
proc annotate { } {
  if { $::spef != "" } {
    puts "$::check_name: reading $::spef"
    read_spef $::spef
    report_parasitic_annotation
  } else {
    estimate_parasitics -placement
  }
}

# Read a mode's constraints once, with the tree built; a warning while
# reading is an error, as in the flow
proc load_constraints { sdc } {
  if { ![file exists $sdc] } {
    session_fail "$sdc does not exist"
  }
  set ::clock_tree_built 1
  puts "$::check_name: reading $sdc"
  utl::redirectStringBegin
  set failed [catch { read_sdc $sdc } error]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if { $failed } {
    session_fail "constraints: $error"
  }
  if { [regexp -line {^\[WARNING[^\n]*} $text line] } {
    session_fail "constraints: $line"
  }

  # Annotate again, because a port load set after the parasitics is timed
  # wrongly until they are read anew
  annotate
}
