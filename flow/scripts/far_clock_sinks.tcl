# clock sinks far from their leaf buffer
#
# The tree builder can put a sink in the cluster of a leaf buffer far away: in run t27 two egress
# registers hung 136 um from their leaf buffer, and their clock pins saw 218 ps of slew at the
# typical corner against 150. A register clock pin further than FAR_CLOCK_REACH um from its leaf
# buffer moves to the nearest leaf buffer of the same clock root within FAR_CLOCK_MOVE um that
# drives fewer than the library's fanout limit of 8 and whose clock arrives within 0.1 ns of its
# own leaf's. Without that bound, at S = 3427.2 um three sinks moved to a leaf 0.6 ns early, and
# the flat skew read 0.799 ns against 0.7. Where there is none, the sinks left get a buffer of
# their own beside them, driven from their leaf net, which puts them a stage deeper: in run t28
# the 15 such buffers made the latest sinks of the tree. Hung from the leaf's driver instead, at
# S = 3427.2 um such a buffer gave that driver nine loads against the limit of 8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(FAR_CLOCK_REACH) * $dbu}]
set move_reach [expr {$::env(FAR_CLOCK_MOVE) * $dbu}]
set fanout_limit 8
set master [[ord::get_db] findMaster sg13g2_buf_4]

# the net at the head of a leaf buffer's chain of buffers and inverters
proc far_clock_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [llength [$driver getITerms]] > 4} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# inputs on a net, other than antenna diodes
proc far_clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return $loads
}

# leaf buffers: name, output net, place, clock root, late arrival at the slow corner
#
# The tree builder may end a branch with an inverter (at S = 3427.2 um). Its sinks stay, and no
# sink moves to it, since that would invert the sink's clock.
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    error "no clock arrival at [$inst getName]"
  }
  lappend leaves [list $inst $net $x $y [far_clock_root $inst] $arrival]
}

set moved 0
set buffered 0
foreach leaf $leaves {
  lassign $leaf inst net x y root arrival
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || [$iterm getIoType] ne "INPUT"} {
      continue
    }

    # Only registers, latches and macros are sinks. A leaf net can drive a buffer of the tree, and
    # a buffer put in front of it delays its whole subtree (run t44: 0.37 ns more at four leaves).
    set load_master [[$iterm getInst] getMaster]
    if {![$load_master isSequential] && ![$load_master isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) > $reach} {
      lappend far $iterm
    }
  }
  set left {}
  foreach iterm $far {
    set box [$iterm getBBox]
    set best ""
    set best_distance $move_reach
    if {[[[$iterm getInst] getMaster] isSequential]} {
      foreach other $leaves {
        lassign $other other_inst other_net other_x other_y other_root other_arrival
        if {$other_inst eq $inst || $other_root ne $root || [far_clock_loads $other_net] >= $fanout_limit ||
            abs($other_arrival - $arrival) > 0.1} {
          continue
        }
        set distance [expr {abs([$box xCenter] - $other_x) + abs([$box yCenter] - $other_y)}]
        if {$distance <= $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      lappend left $iterm
      continue
    }
    puts [format "far clock sink %s/%s: from %s to %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  if {![llength $left]} {
    continue
  }
  set name "clkbuf_far_$buffered"
  set buffer [odb::dbInst_create $block $master $name]
  set far_net [odb::dbNet_create $block "${name}_net"]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  set sum_x 0
  set sum_y 0
  foreach iterm $left {
    set box [$iterm getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {$sum_x / [llength $left]}] [expr {$sum_y / [llength $left]}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "far clock sinks: $moved moved to a nearer leaf buffer, $buffered leaf buffers of their own"
