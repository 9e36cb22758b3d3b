# clock tree of a level from its core_clk port
#
# The tree is followed through cells of one input and one output (buffers and inverters), from
# CLK to GCLK of clock gates, and through the data inputs of 2:1 muxes. A mux's other data input
# is followed back to the flop that divides the clock. Flops, latches, clock gates, macros and any
# other input are leaves. A partition's core_clk pin and an output port, such as the top's
# forwarded clock, end the tree without being leaves, since neither is a flop, clock gate or SRAM.
# A trunk is a clock net that drives no leaf, and drives the tree, a partition's core_clk pin or
# an output port.

# signal pins of a master by direction
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# role of a load pin, with the output that carries the clock on
proc load_role {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin eq "core_clk" ? "partition" : "macro"}]
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return ignore
  }
  set outputs [signal_pins $master OUTPUT]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [expr {$pin eq "CLK" ? "clock_gate GCLK" : "data"}]
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return [expr {$pin eq "CLK" ? "flop" : "data"}]
  }
  if {$pin in {GATE GATE_N}} {
    return latch
  }
  set inputs [signal_pins $master INPUT]
  if {[lsort $inputs] eq {A0 A1 S} && [llength $outputs] == 1} {
    return [expr {$pin in {A0 A1} ? "mux [lindex $outputs 0]" : "data"}]
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return "tree [lindex $outputs 0]"
  }
  return data
}

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# clock nets with their leaf and tree loads, leaves by kind, divided-clock nets and trunks
proc clock_tree {block} {
  set queue [list [[$block findBTerm core_clk] getNet]]
  set clock_nets {}
  set leaves {}
  set muxes {}
  set divided {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets $net]} {
      continue
    }
    set leaf_loads 0
    set tree_loads 0
    set partition_loads 0
    set port_loads 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set role [load_role $iterm]
      set kind [lindex $role 0]
      if {$kind eq "ignore"} {
        continue
      }
      if {$kind in {tree clock_gate mux}} {
        set next [output_net [$iterm getInst] [lindex $role 1]]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
      if {$kind eq "mux"} {
        lappend muxes [list [$iterm getInst] [$mterm getName]]
      }
      if {$kind in {tree mux}} {
        incr tree_loads
      } elseif {$kind eq "partition"} {
        incr partition_loads
      } else {
        incr leaf_loads
        dict incr leaves $kind
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr port_loads
      }
    }
    dict set clock_nets $net [list $leaf_loads $tree_loads $partition_loads $port_loads]

    # the divided clock, back from a clock mux's other data input to its flop
    if {![llength $queue]} {
      foreach entry $muxes {
        lassign $entry inst reached
        foreach pin {A0 A1} {
          if {$pin eq $reached} {
            continue
          }
          set back [output_net $inst $pin]
          while {$back ne "NULL" && ![dict exists $clock_nets $back] && $back ni $queue} {
            lappend queue $back
            lappend divided $back
            set driver [$back getFirstOutput]
            if {$driver eq "NULL"} {
              break
            }
            set master [[$driver getInst] getMaster]
            set inputs [signal_pins $master INPUT]
            if {[llength $inputs] != 1 || [llength [signal_pins $master OUTPUT]] != 1} {
              break
            }
            set back [output_net [$driver getInst] [lindex $inputs 0]]
          }
        }
      }
      set muxes {}
    }
  }

  set trunks {}
  set partition_trunks {}
  set port_trunks {}
  dict for {net loads} $clock_nets {
    lassign $loads leaf_loads tree_loads partition_loads port_loads
    if {$leaf_loads == 0 && $tree_loads + $partition_loads + $port_loads > 0} {
      lappend trunks $net
      if {$partition_loads} {
        lappend partition_trunks $net
      }
      if {$port_loads} {
        lappend port_trunks $net
      }
    }
  }
  return [dict create nets $clock_nets leaves $leaves divided $divided trunks $trunks partition_trunks $partition_trunks \
    port_trunks $port_trunks]
}
