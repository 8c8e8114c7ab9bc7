# LEF abstract of the block

# Stop with a FAIL line
proc abstract_fail { message } {
  puts "write_abstract: FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {VIEWS_ODB VIEWS_LEF} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    abstract_fail "$name is not given"
  }
}
if { ![file exists $::env(VIEWS_ODB)] } {
  abstract_fail "$::env(VIEWS_ODB) does not exist"
}

# Read the routed database
set start [clock seconds]
puts "write_abstract: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the supply pins' shapes on M8 and M9
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer in {M8 M9} } {
        dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach layer {M8 M9} {
  if { ![dict exists $pin_boxes $layer] } {
    abstract_fail "no supply pin on $layer"
  }
}

# Check that every supply shape on M8 and M9 lies inside a supply pin
proc inside_pin { layer x1 y1 x2 y2 } {
  foreach box [dict get $::pin_boxes $layer] {
    lassign $box px1 py1 px2 py2
    if { $x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2 } {
      return 1
    }
  }
  return 0
}
set shapes 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        if { $layer ni {M8 M9} } {
          continue
        }
        incr shapes
        if { ![inside_pin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] } {
          abstract_fail "[$net getName] has a shape on $layer at ([expr {[$sbox xMin] / double($dbu)}],\
            [expr {[$sbox yMin] / double($dbu)}]) outside its pins"
        }
      }
    }
  }
}
puts "write_abstract: $shapes supply shapes on M8 and M9, each inside a supply pin"

# Write the abstract with every occupied layer blocked over the block
set draft "$::env(VIEWS_LEF).draft"
write_abstract_lef -bloat_occupied_layers $draft

# Drop the blockages on M8 and M9, because the block's only shapes there
# are its supply pins, and the chip's own straps must reach them
set stream [open $draft]
set lines [split [read $stream] \n]
close $stream
set kept {}
set in_obs 0
set skip 0
set dropped 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if { [lindex $words 0] == "OBS" } {
    set in_obs 1
  } elseif { $in_obs && [lindex $words 0] == "END" } {
    set in_obs 0
    set skip 0
  } elseif { $in_obs && [lindex $words 0] == "LAYER" } {
    set skip [expr {[lindex $words 1] in {M8 M9}}]
    incr dropped $skip
  }
  if { !$skip } {
    lappend kept $line
  }
}
if { $dropped != 2 } {
  abstract_fail "expected blockages on M8 and M9 in the draft abstract, found $dropped"
}
set stream [open $::env(VIEWS_LEF) w]
puts -nonewline $stream [join $kept \n]
close $stream
file delete $draft
puts "write_abstract: wrote $::env(VIEWS_LEF) in [expr {[clock seconds] - $start}] s"
puts "write_abstract: PASS"
