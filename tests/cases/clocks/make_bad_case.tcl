# Bad clock tree cases

# Writes BAD_ODB: the database GOOD_ODB with one fault of kind BAD_CASE.
# Routing is removed, so that every case is timed from placement; none of
# the faults depends on the parasitics.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set case $::env(BAD_CASE)
puts "make_bad_case: $case from $::env(GOOD_ODB)"

foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

switch $case {
  ring_tree_removed {
    # Remove the buffers of the clk_ring tree and hang its sinks on the port net
    set port_net [[$block findBTerm clk_ring] getNet]
    set nets [list $port_net]
    set buffers {}
    set sinks {}
    while { $nets != {} } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match BUF* [[$inst getMaster] getName]] } {
          lappend buffers $inst
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    foreach iterm $sinks {
      $iterm connect $port_net
    }
    puts "make_bad_case: removed [llength $buffers] buffers, [llength $sinks] sinks on clk_ring"
  }
  sram_clock_open {
    # Disconnect the clock pin of the first SRAM
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        [$inst findITerm clk] disconnect
        puts "make_bad_case: [$inst getName]/clk disconnected"
        break
      }
    }
  }
  default {
    puts "make_bad_case: unknown case $case"
    exit 1
  }
}

write_db $::env(BAD_ODB)
puts "make_bad_case: wrote $::env(BAD_ODB)"
