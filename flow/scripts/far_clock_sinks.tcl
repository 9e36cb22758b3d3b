# a leaf buffer for far clock sinks
#
# The tree builder can put a sink in the cluster of a leaf buffer far away: in run t27 two egress
# registers hung 136 um from their leaf buffer, and their clock pins saw 218 ps of slew at the
# typical corner against 150. Sinks further than 100 um from their leaf buffer get a buffer of
# their own beside them, driven from the same leaf net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {100 * $dbu}]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$iterm getBBox]
    if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) > $reach} {
      lappend far $iterm
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
    }
  }
  if {![llength $far]} {
    continue
  }
  set name "clkbuf_far_$buffered"
  set buffer [odb::dbInst_create $block $master $name]
  set far_net [odb::dbNet_create $block "${name}_net"]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "leaf buffers for far clock sinks: $buffered"
