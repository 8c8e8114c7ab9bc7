# ECO routing of changed nets

# Note every instance's master, place, orientation and status
proc eco_snapshot { } {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Sort the instances into added, resized, moved and removed since a snapshot
proc eco_changes { snapshot } {
  set changes [dict create added {} resized {} moved {} removed {}]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $snapshot $name] } {
      dict lappend changes added $inst
      continue
    }
    dict set present $name 1
    lassign [dict get $snapshot $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if { [[$inst getMaster] getName] ne $master } {
      dict lappend changes resized $inst
    } elseif { $new_x != $x || $new_y != $y || [$inst getOrient] ne $orient } {
      dict lappend changes moved $inst
    }
  }
  dict for {name value} $snapshot {
    if { ![dict exists $present $name] } {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Signal nets on new, resized or moved instances, the extra nets given
# (dbNet objects or names), and every net of two or more pins without a
# wire. Timing repair destroys the wire of a net that it changes, also
# where it takes the change back. A clock net among them stops the stage
# unless clocks are asked for, because leaving it out would leave a stale
# or missing wire.
proc eco_changed_nets { snapshot { extra {} } { clocks 0 } } {
  set block [ord::get_db_block]
  set changes [eco_changes $snapshot]
  set candidates {}
  foreach kind {added resized moved} {
    foreach inst [dict get $changes $kind] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" } {
          lappend candidates $net [$inst getName]
        }
      }
    }
  }
  foreach item $extra {
    if { [string match "_*_p_odb__dbNet" $item] } {
      set net $item
    } else {
      set net [$block findNet $item]
      if { $net eq "NULL" } {
        stage_error "eco_changed_nets: no net $item"
      }
    }
    lappend candidates $net ""
  }
  foreach net [$block getNets] {
    if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend candidates $net ""
    }
  }

  set nets [dict create]
  set clock_nets {}
  foreach {net inst} $candidates {
    set type [$net getSigType]
    if { $type in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    if { $type eq "CLOCK" && !$clocks } {
      lappend clock_nets "[$net getName] ($inst)"
      continue
    }
    dict set nets [$net getName] $net
  }
  if { $clock_nets != {} } {
    stage_error "eco_changed_nets: clock nets changed: [lrange [lsort -unique $clock_nets] 0 9]"
  }
  return [dict values $nets]
}

# Legalize with every unchanged instance locked, so that only new and
# resized cells move, then give the locked ones their status back
proc eco_legalize { snapshot } {
  set changes [eco_changes $snapshot]
  set free [dict create]
  foreach inst [concat [dict get $changes added] [dict get $changes resized]] {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "$::stage_name: legalizing [dict size $free] instances, [llength $locked] locked"

  set failed [catch { detailed_placement } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { $failed } {
    stage_error "detailed_placement: $message"
  }
  check_placement -verbose
}

# Hash every net's entry in a DEF of the design, so that wiring can be
# compared before and after
proc eco_wiring_signature { def_file } {
  write_def $def_file
  set file [open $def_file]
  set text [read $file]
  close $file
  file delete $def_file

  set signature [dict create]
  foreach section {SPECIALNETS NETS} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section" $text $start]
    if { $start < 0 || $end < 0 } {
      stage_error "eco_wiring_signature: no $section section in $def_file"
    }
    set body [string range $text $start $end]
    foreach entry [lrange [split [string map {"\n    - " "\x01"} $body] "\x01"] 1 end] {
      set name [lindex [split $entry " "] 0]
      dict set signature $name [list [zlib crc32 $entry] [string length $entry]]
    }
  }
  if { [dict size $signature] == 0 } {
    stage_error "eco_wiring_signature: no nets read from $def_file"
  }
  return $signature
}

# Names of the nets outside skip whose entries differ between two signatures
proc eco_wiring_compare { before after skip } {
  set differ {}
  dict for {name value} $before {
    if { [dict exists $skip $name] } {
      continue
    }
    if { ![dict exists $after $name] || [dict get $after $name] ne $value } {
      lappend differ $name
    }
  }
  dict for {name value} $after {
    if { ![dict exists $skip $name] && ![dict exists $before $name] } {
      lappend differ $name
    }
  }
  return $differ
}

# Opcodes and data of a wire, as stored
proc eco_wire_raw { wire } {
  set raw {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# Decode a wire into a list of encoder steps. The decoder cannot hand a
# patch's rectangle to Tcl, so that is read from the stored data after the
# point that it belongs to.
proc eco_wire_steps { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set last -1
  while { 1 } {
    set opcode [$decoder next]
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_VWIRE {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lset steps end [concat [lindex $steps end] \
          [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]]
      } \
      $odb::dbWireDecoder_POINT {
        set last [$decoder getJunctionId]
        lappend steps [list point {*}[$decoder getPoint] $last]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set last [$decoder getJunctionId]
        lappend steps [list point_ext {*}[$decoder getPoint_ext] $last]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set last [$decoder getJunctionId]
        lappend steps [list tech_via [[$decoder getTechVia] getName] $last]
      } \
      $odb::dbWireDecoder_VIA {
        set last [$decoder getJunctionId]
        lappend steps [list via [[$decoder getVia] getName] $last]
      } \
      $odb::dbWireDecoder_RECT {
        set index [expr {$last + 1}]
        while { ([$wire getOpcode $index] & 31) != 14 } {
          incr index
        }
        lappend steps [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        set last [expr {$index + 3}]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [[$decoder getITerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } \
      $odb::dbWireDecoder_END_DECODE {
        break
      } \
      default {
        stage_error "eco_wire_steps: unknown wire opcode $opcode"
      }
  }
  return $steps
}

# Build a net's wire from encoder steps
proc eco_wire_build { net steps } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values layer type rule rule_layer
        set layer [$tech findLayer $layer]
        if { $rule eq "" } {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [eco_layer_rule $rule $rule_layer]
        }
      }
      junction {
        lassign $values junction type rule rule_layer
        if { $rule eq "" } {
          $encoder newPath [dict get $junctions $junction] $type
        } else {
          $encoder newPath [dict get $junctions $junction] $type [eco_layer_rule $rule $rule_layer]
        }
      }
      short {
        lassign $values junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      virtual {
        lassign $values junction layer type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      point {
        lassign $values x y junction
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $values x y extension junction
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $values via junction
        dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
      }
      via {
        lassign $values via junction
        set block_via [$block findVia $via]
        if { $block_via eq "NULL" } {
          stage_error "eco_wire_build: no via $via in the design"
        }
        dict set junctions $junction [$encoder addVia $block_via]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        $encoder addITerm [$block findITerm [lindex $values 0]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
    }
  }
  $encoder end
  return $wire
}

proc eco_layer_rule { rule layer } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set ndr [$block findNonDefaultRule $rule]
  if { $ndr eq "NULL" } {
    set ndr [$tech findNonDefaultRule $rule]
  }
  if { $ndr eq "NULL" } {
    stage_error "eco_wire_build: no rule $rule"
  }
  return [$ndr getLayerRule [$tech findLayer $layer]]
}

set ::eco_route_calls 0

# Route exactly the nets given and keep every other wire as it is. Each
# round writes the design to a scratch session, which holds every other net
# as fixed special wiring, routes the nets and hands their wiring back. A
# held net that blocks a routed pin or violates against a routed net is
# released into the routed set for the next round.
proc eco_route { nets { rounds 4 } } {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  incr ::eco_route_calls
  set work [file join $::env(OBJECTS_DIR) ${::stage_name}_route_$::eco_route_calls]
  file delete -force $work
  file mkdir $work

  set routed [dict create]
  foreach net $nets {
    dict set routed [$net getName] $net
  }
  puts "$::stage_name: routing [dict size $routed] nets, every other wire held"

  # Note the held wiring
  set before [eco_wiring_signature $work/before.def]
  write_db $work/scratch.odb

  # Route in rounds, releasing held nets that are in the way
  set round 0
  set result {}
  while { 1 } {
    incr round
    set result [eco_route_round $work $round [dict keys $routed]]
    if { [dict get $result status] eq "routed" } {
      break
    }
    set release [dict get $result release]
    if { [dict size $release] == 0 || $round == $rounds } {
      foreach line [lrange [dict get $result violations] 0 19] {
        puts "$::stage_name: round $round: $line"
      }
      stage_error "eco_route: [dict get $result status] after round $round,\
        [dict get $result drvs] violations, [dict size $release] nets to release"
    }
    dict for {name reason} $release {
      puts "$::stage_name: round $round: releasing $name: $reason"
      dict set routed $name [$block findNet $name]
    }
  }

  # Splice the routed wiring in and check it against the scratch session
  dict for {name wiring} [dict get $result wires] {
    lassign $wiring steps raw
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    if { $steps == {} } {
      continue
    }
    set wire [eco_wire_build $net $steps]
    if { [eco_wire_raw $wire] ne $raw } {
      stage_error "eco_route: wiring of $name differs from the scratch session"
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      stage_error "eco_route: net [$net getName] has no wire"
    }
  }

  # Compare every held net's wiring with the start
  set after [eco_wiring_signature $work/after.def]
  set differ [eco_wiring_compare $before $after $routed]
  if { $differ != {} } {
    stage_error "eco_route: wiring of [llength $differ] held nets changed: [lrange $differ 0 9]"
  }
  file delete $work/scratch.odb

  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "%s: routed %d nets in %d rounds, %d violations, %d held nets unchanged, %.0f s" \
    $::stage_name [dict size $routed] $round [dict get $result drvs] \
    [expr {[dict size $before] - [dict size $routed]}] $seconds]
}

# Run one round in a scratch session and read its result
proc eco_route_round { work round names } {
  set request $work/request_$round.tcl
  set report $::env(REPORTS_DIR)/[file tail $work]_$round
  set file [open $request w]
  puts $file [list stage $::stage_name round $round odb $work/scratch.odb nets $names \
    drc $report.rpt result $work/result_$round.tcl]
  close $file

  # Show the session's own lines and the router's progress
  set log $report.log
  set output [open $log w]
  set script [file join $::env(FLOW_SCRIPTS) eco_route.tcl]
  set session [open |[list env ECO_ROUTE_REQUEST=$request openroad -no_init -exit $script 2>@1] r]
  set iteration ""
  while { [gets $session line] >= 0 } {
    puts $output $line
    if { [regexp {^(ERROR|\[ERROR)} $line] || [string match "$::stage_name: *" $line] } {
      puts $line
    } elseif { [regexp {Start (\d+)\S* .*iteration} $line -> iteration] } {
    } elseif { [regexp {Number of violations = (\d+)} $line -> count] } {
      puts "$::stage_name: round $round: iteration $iteration: $count violations"
    }
  }
  close $output
  if { [catch { close $session } message] } {
    stage_error "eco_route: scratch session of round $round failed, see $log"
  }

  set file [open $work/result_$round.tcl]
  set result [read $file]
  close $file
  return $result
}

# Extract the design into a SPEF file in a session of its own, because
# extraction rewrites every wire of the database that it runs on
proc eco_extract { spef } {
  set start [clock milliseconds]
  set work [file join $::env(OBJECTS_DIR) ${::stage_name}_extract]
  file mkdir $work
  write_db $work/extract.odb
  set log $::env(REPORTS_DIR)/${::stage_name}_extract.log
  set output [open $log w]
  set script [file join $::env(FLOW_SCRIPTS) eco_route.tcl]
  set session [open |[list env ECO_EXTRACT_ODB=$work/extract.odb ECO_EXTRACT_SPEF=$spef \
    openroad -no_init -exit $script 2>@1] r]
  while { [gets $session line] >= 0 } {
    puts $output $line
    if { [regexp {^(ERROR|\[ERROR)} $line] } {
      puts $line
    }
  }
  close $output
  if { [catch { close $session } message] || ![file exists $spef] } {
    stage_error "eco_extract: extraction failed, see $log"
  }
  file delete -force $work
  puts [format "%s: extracted %s in %.0f s" $::stage_name [file tail $spef] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Scratch session: hold, route and report one round
proc eco_route_scratch { request_file } {
  set file [open $request_file]
  set request [read $file]
  close $file
  set ::stage_name [dict get $request stage]
  set prefix "$::stage_name: round [dict get $request round]:"
  set start [clock milliseconds]

  read_db [dict get $request odb]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Drop the wires of the routed nets, make every other net special
  set routed [dict create]
  foreach name [dict get $request nets] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      stage_error "no net $name in the scratch database"
    }
    dict set routed $name $net
  }
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    $net clearGuides
    if { [dict exists $routed [$net getName]] } {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    $net setSpecial
    if { [$net getWire] ne "NULL" } {
      lappend held $net
    }
  }

  # Clear the pin access of the routed design, because the router crashes
  # writing its own back into a mix of old and new entries
  set masters [dict create]
  set most -1
  foreach inst [$block getInsts] {
    set most [expr {max($most, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $most} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  # Guide the routed nets
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion
  set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  # Mark the tiles within the margin of each routed net's pins and guides.
  # Only instances and held wiring there are kept, which the routes are
  # checked to stay well inside.
  set margin [expr {10 * $micron}]
  set tile [expr {5 * $micron}]
  set windows [dict create]
  dict for {name net} $routed {
    set box [$net getTermBBox]
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set window [eco_box_union $window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    dict set windows $name $window
    eco_mark_tiles region [eco_box_grow $window $margin] $tile
  }

  # Remove the instances outside the region
  set kept 0
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [eco_touches_tiles region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $tile] } {
      incr kept
    } else {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  # Draw the held wiring in the region as special wires
  set drawn [dict create]
  set shapes 0
  foreach net $held {
    set extent [eco_wire_extent [$net getWire] $micron]
    if { ![eco_touches_tiles region $extent $tile] } {
      continue
    }
    incr shapes [eco_draw_special $net]
    dict set drawn [$net getName] $extent
  }
  puts [format "%s %d nets to route, %d of %d held nets drawn (%d shapes), %d instances kept,\
    %d removed, %.0f s" $prefix [dict size $routed] [dict size $drawn] [llength $held] $shapes \
    $kept $removed [expr {([clock milliseconds] - $start) / 1000.0}]]

  # Route
  set drc_file [dict get $request drc]
  file delete $drc_file
  set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
  set route_start [clock milliseconds]
  set failed [catch {
    tee -variable router_output \
      [list detailed_route -output_drc $drc_file -droute_end_iter $iterations -verbose 1]
  } message]
  set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

  set result [dict create status routed drvs 0 release {} violations {} wires {}]
  if { $failed } {
    # Release held nets over a pin that found no access point
    if { ![info exists router_output]
         || ![regexp {Pin (\S+) does not have access point} $router_output -> pin] } {
      stage_error "detailed_route: $message"
    }
    dict set result status "pin access failed"
    dict set result violations [list "no access point for pin $pin"]
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if { $inst eq "NULL" } {
      stage_error "detailed_route: $message, pin $pin not found"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set box [$iterm getBBox]
    set pin_box [eco_box_grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [expr {$micron / 5}]]
    dict for {name extent} $drawn {
      if { [eco_box_overlap $extent $pin_box] && [eco_special_overlaps [$block findNet $name] $pin_box] } {
        dict set result release $name "wiring over pin $pin, which has no access point"
      }
    }
  } else {
    dict set result drvs [drt::detailed_route_num_drvs]
    set violations [eco_read_violations $drc_file]
    if { [dict get $result drvs] > 0 || $violations != {} } {
      dict set result status violations
      if { [dict get $result drvs] == 0 } {
        dict set result drvs [llength $violations]
      }
    }
    foreach violation $violations {
      lassign $violation type sources where
      dict lappend result violations "$type: $sources at $where"
      set involved {}
      set routed_here 0
      foreach source $sources {
        set net NULL
        if { [regexp {^net:(.*)$} $source -> name] } {
          set net [$block findNet $name]
        } elseif { [regexp {^iterm:(.*)$} $source -> name] } {
          set iterm [$block findITerm $name]
          if { $iterm ne "NULL" } {
            set net [$iterm getNet]
          }
        } elseif { [regexp {^bterm:(.*)$} $source -> name] } {
          set bterm [$block findBTerm $name]
          if { $bterm ne "NULL" } {
            set net [$bterm getNet]
          }
        }
        if { $net eq "NULL" } {
          continue
        }
        if { [dict exists $routed [$net getName]] } {
          set routed_here 1
        } elseif { [$net getSigType] ni {POWER GROUND} } {
          lappend involved [$net getName]
        }
      }
      if { $routed_here } {
        foreach name $involved {
          dict set result release $name "$type against a routed net at $where"
        }
      }
    }
  }

  # Hand the wiring back once clean, after checking that every route stays
  # well inside the drawn region
  if { [dict get $result status] eq "routed" } {
    set wires [dict create]
    dict for {name net} $routed {
      set wire [$net getWire]
      if { $wire eq "NULL" } {
        dict set wires $name [list {} {}]
        continue
      }
      set extent [eco_wire_extent $wire $micron]
      set allowed [eco_box_grow [dict get $windows $name] [expr {$margin - $micron}]]
      if { ![eco_box_inside $extent $allowed] } {
        stage_error "eco_route: net $name was routed outside its window $allowed: $extent"
      }
      dict set wires $name [list [eco_wire_steps $wire] [eco_wire_raw $wire]]
    }
    dict set result wires $wires
  }

  set file [open [dict get $request result] w]
  puts $file $result
  close $file
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "%s %s, %d violations, %.0f s (global route %.0f s, detailed route %.0f s)" \
    $prefix [dict get $result status] [dict get $result drvs] $seconds $global_seconds $route_seconds]
}

# Boxes are lists of x1 y1 x2 y2
proc eco_box_union { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
    [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
}

proc eco_box_grow { box amount } {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] \
    [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

proc eco_box_overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc eco_box_inside { inner outer } {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}

proc eco_mark_tiles { set box tile } {
  upvar #0 eco_tiles_$set tiles
  lassign $box x1 y1 x2 y2
  for {set i [expr {int(floor($x1 / double($tile)))}]} {$i <= int(floor($x2 / double($tile)))} {incr i} {
    for {set j [expr {int(floor($y1 / double($tile)))}]} {$j <= int(floor($y2 / double($tile)))} {incr j} {
      set tiles($i,$j) 1
    }
  }
}

proc eco_touches_tiles { set box tile } {
  upvar #0 eco_tiles_$set tiles
  lassign $box x1 y1 x2 y2
  for {set i [expr {int(floor($x1 / double($tile)))}]} {$i <= int(floor($x2 / double($tile)))} {incr i} {
    for {set j [expr {int(floor($y1 / double($tile)))}]} {$j <= int(floor($y2 / double($tile)))} {incr j} {
      if { [info exists tiles($i,$j)] } {
        return 1
      }
    }
  }
  return 0
}

# Extent of a wire's points, grown by a micron to cover widths, via
# enclosures and patches
proc eco_wire_extent { wire micron } {
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    switch [expr {[$wire getOpcode $i] & 31}] {
      4 {
        set x [$wire getData $i]
        set x1 [expr {min($x1, $x)}]
        set x2 [expr {max($x2, $x)}]
      }
      5 {
        set y [$wire getData $i]
        set y1 [expr {min($y1, $y)}]
        set y2 [expr {max($y2, $y)}]
      }
    }
  }
  return [eco_box_grow [list [expr {int($x1)}] [expr {int($y1)}] [expr {int($x2)}] [expr {int($y2)}]] $micron]
}

# Copy a net's wire shapes into special wires of the same net and return
# their count. Segments and vias come from the wire's shapes, patches from
# the stored data after the point that they belong to.
proc eco_draw_special { net } {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set points {}
  set count 0
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    set point [$path cget -point]
    lappend points [$path cget -junction_id] [$point x] [$point y] [$path cget -layer]
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      lappend points [$path_shape cget -junction_id] [$point x] [$point y] [$path_shape cget -layer]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          stage_error "eco_draw_special: net [$net getName] has a block via"
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y STRIPE
      } else {
        eco_special_box $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr count
    }
  }
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if { ([$wire getOpcode $index] & 31) != 14 } {
      continue
    }
    set best -1
    foreach {junction x y layer} $points {
      if { $junction < $index && $junction > $best } {
        set best $junction
        set origin [list $x $y $layer]
      }
    }
    if { $best < 0 } {
      stage_error "eco_draw_special: net [$net getName] has a patch without a point"
    }
    lassign $origin x y layer
    eco_special_box $special $layer \
      [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
      [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]
    incr count
  }
  return $count
}

# A special box with a shape type other than none, so that the router
# keeps its ends flush instead of extending them by half the width
proc eco_special_box { special layer x1 y1 x2 y2 } {
  if { $x2 - $x1 >= $y2 - $y1 } {
    set direction $odb::dbSBox_HORIZONTAL
  } else {
    set direction $odb::dbSBox_VERTICAL
  }
  odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 STRIPE $direction
}

proc eco_special_overlaps { net box } {
  foreach special [$net getSWires] {
    foreach shape [$special getWires] {
      if { [eco_box_overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $box] } {
        return 1
      }
    }
  }
  return 0
}

# Violations of a router report as lists of type, sources and place
proc eco_read_violations { drc_file } {
  if { ![file exists $drc_file] } {
    return {}
  }
  set violations {}
  set file [open $drc_file]
  set type ""
  set sources {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources {}
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> text] } {
      set sources [split [string trim $text] " "]
    } elseif { [regexp {^\s*bbox = (.*)$} $line -> where] } {
      lappend violations [list $type $sources $where]
    } elseif { [string trim $line] ne "" && ![regexp {^\s*(comment|cost)} $line] } {
      close $file
      stage_error "eco_read_violations: unread line in $drc_file: $line"
    }
  }
  close $file
  return $violations
}

if { [info exists ::env(ECO_ROUTE_REQUEST)] } {
  source $::env(FLOW_SCRIPTS)/common.tcl
  set ::stage_name eco_route
  eco_route_scratch $::env(ECO_ROUTE_REQUEST)
} elseif { [info exists ::env(ECO_EXTRACT_ODB)] } {
  source $::env(FLOW_SCRIPTS)/common.tcl
  load_stage eco_extract $::env(ECO_EXTRACT_ODB)
  file delete $::env(ECO_EXTRACT_SPEF)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_EXTRACT_SPEF)
}
