# clock trunks kept on Metal4 and Metal5
#
# A trunk is a clock net that drives no flop, latch, clock gate, SRAM or partition: every load is a
# buffer or inverter of the tree, or a data input of the clock mux. The tree is followed from the
# core_clk port through those cells and through clock gates.
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set queue [list [[$block findBTerm core_clk] getNet]]
set seen {}
set trunks 0
set ::clock_trunk_nets {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set tree_only 1
  set loads 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    incr loads
    set pin [$mterm getName]
    set inputs {}
    set outputs {}
    foreach other [$master getMTerms] {
      if {[$other getSigType] in {SIGNAL CLOCK}} {
        lappend [expr {[$other getIoType] eq "INPUT" ? "inputs" : "outputs"}] [$other getName]
      }
    }
    if {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
      set tree_only 0
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {![$master isBlock] && [$master findMTerm CLK] eq "NULL" && [llength $outputs] == 1 &&
              ([llength $inputs] == 1 || ([lsort $inputs] eq {A0 A1 S} && $pin ne "S"))} {
      lappend queue [[$inst findITerm [lindex $outputs 0]] getNet]
    } else {
      set tree_only 0
    }
  }
  if {$tree_only && $loads} {
    route_on_layers [$net getName] Metal4-Metal5
    lappend ::clock_trunk_nets [$net getName]
    incr trunks
  }
}
puts "clock trunks on Metal4 and Metal5: $trunks"
