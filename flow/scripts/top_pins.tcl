# top pins
#
# Ingress on the west edge in the lowest channel; egress on the cipher's inner edges in the order
# of flow/langholm_cmp/cipher_pin_order.txt; the context port, AXI4-Lite, clock, reset, scan and
# test on the south edge of the south block.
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
set channel_y [expr {($side - 3.0 * $q) / 2.0}]

# egress, one micron deep on the block's side of the keep-out edge, 0.3 um clear of its
# obstruction, so that each pin keeps the 0.21 um spacing of Metal2 and Metal3 to it
set order [open $::env(ROOT)/flow/langholm_cmp/cipher_pin_order.txt]
foreach line [split [read $order] \n] {
  if {[string match #* $line] || [llength $line] != 5} {
    continue
  }
  lassign $line pin layer edge x y
  if {$edge eq "west"} {
    place_pin -pin_name $pin -layer $layer -location [list [expr {$x - 0.8}] $y] -pin_size {1.0 0.2}
  } else {
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {$y - 0.8}]] -pin_size {0.2 1.0}
  }
}
close $order

# south edge
#
# The context port, AXI4-Lite, clock, reset, scan and test pins lie on the south edge of the south
# block between u_partition2 and u_partition3, in port order, on Metal2, one pin every two tracks,
# with core_clk at the middle. Metal2 carries no supply strap, so every pin leaves straight north.
set south_west [expr {$p + 20.0}]
set south_east [expr {$side - $p - 20.0}]
set south [concat [port_names {m_axi_* s_axil_*}] [port_names {scan_in* rst_n test_mode scan_en}] [port_names {scan_out*}]]
set south [linsert $south [expr {[llength $south] / 2}] core_clk]
set track [expr {round(($south_west + $south_east) / 2.0 / 0.48) - [llength $south]}]
foreach pin $south {
  if {0.48 * $track > $south_east} {
    error "the south edge pins do not fit between the partitions"
  }
  place_pin -pin_name $pin -layer Metal2 -location [list [expr {0.48 * $track}] 0.5] -pin_size {0.2 1.0}
  incr track 2
}

# ingress
#
# The ingress pins lie on the west edge in the channel between u_partition2 and u_partition1, on
# Metal3 and Metal5, and their wires run east along it to the south block.
set_io_pin_constraint -region left:[expr {$q + 0.5}]-[expr {$q + $channel_y - 0.5}] -pin_names [port_names {in_*}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks
