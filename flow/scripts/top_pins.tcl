# top pins
#
# Ingress on the west edge of the southwest block; egress on the cipher's inner edges in the order
# of flow/langholm_cmp/cipher_pin_order.txt; clock, reset, scan and test on the south edge in the
# channel between u_partition2 and u_partition3; the context port and AXI4-Lite along the south
# edge under the south arm, on TopMetal1 between the partitions' supply straps, so that their
# wires run north over the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] dx] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# the partition outline from its abstract
set partition [[ord::get_db] findMaster lzjh_partition]
set p [expr {[$partition getWidth] / double($dbu)}]
set q [expr {[$partition getHeight] / double($dbu)}]
set channel_x 28.8
set channel_y [expr {($side - 3.0 * $q) / 2.0}]
set channel_west [expr {$side - $p - $channel_x}]

# egress, one micron deep on the engine's side of the keep-out edge
set order [open $::env(ROOT)/flow/langholm_cmp/cipher_pin_order.txt]
foreach line [split [read $order] \n] {
  if {[string match #* $line] || [llength $line] != 5} {
    continue
  }
  lassign $line pin layer edge x y
  if {$edge eq "west"} {
    place_pin -pin_name $pin -layer $layer -location [list [expr {$x - 0.5}] $y] -pin_size {1.0 0.2}
  } else {
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {$y - 0.5}]] -pin_size {0.2 1.0}
  }
}
close $order

# clock, reset, scan and test
#
# They sit on odd Metal4 tracks, clear of the reserved ones, with core_clk in the middle of the
# channel.
set test_pins [concat [port_names {scan_in*}] {rst_n test_mode core_clk scan_en} [port_names {scan_out*}]]
set middle [expr {0.96 * round(($channel_west + $channel_x / 2.0) / 0.96) + 0.48}]
set first [expr {$middle - 0.96 * [lsearch $test_pins core_clk]}]
set index 0
foreach pin $test_pins {
  place_pin -pin_name $pin -layer Metal4 -location [list [expr {$first + 0.96 * $index}] 0.5] -pin_size {0.2 1.0}
  incr index
}

# context port and AXI4-Lite
#
# Each pin takes the next TopMetal1 track from the west edge of u_partition2 eastwards that is two
# tracks clear of the partitions' TopMetal1 straps and of the clock channel, one pin on every
# other track, in port order.
set blocked {}
foreach name {u_partition2 u_partition3} {
  set inst [$block findInst $name]
  set origin [expr {[[$inst getBBox] xMin] / double($dbu)}]
  foreach mterm [$partition getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set low [expr {[$box xMin] / double($dbu)}]
        set high [expr {[$box xMax] / double($dbu)}]
        if {[$inst getOrient] eq "MY"} {
          lassign [list [expr {$p - $high}] [expr {$p - $low}]] low high
        }
        lappend blocked [list [expr {$origin + $low - 4.56}] [expr {$origin + $high + 4.56}]]
      }
    }
  }
}
lappend blocked [list [expr {$channel_west - 4.56}] [expr {$channel_west + $channel_x + 4.56}]]

set track [expr {1.64 + 2.28 * ceil(($side - 2.0 * $p - $channel_x - 1.64) / 2.28)}]
foreach pin [port_names {m_axi_* s_axil_*}] {
  while {1} {
    set free 1
    foreach range $blocked {
      if {$track > [lindex $range 0] && $track < [lindex $range 1]} {
        set free 0
      }
    }
    if {$free} {
      break
    }
    set track [expr {$track + 2.28}]
  }
  if {$track > $side - 10.0} {
    error "the context and AXI4-Lite pins do not fit under the south arm"
  }
  place_pin -pin_name $pin -layer TopMetal1 -location [list $track 1.0] -pin_size {1.64 2.0}
  set track [expr {$track + 4.56}]
}

# ingress
set_io_pin_constraint -region left:20-[expr {int($q + $channel_y - 20)}] -pin_names [port_names {in_*}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks -group_pins [port_names {in_data*}]
