# top floorplan: the cipher keep-out, the partitions, the top's SRAMs and the pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] dx] / double($dbu)}]
set half [expr {$side / 2.0}]
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The north partition reaches the die edge above the last cell row, so the macros are placed in
# the database, not by the macro placer, which keeps them inside the rows.
proc place_block {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# cipher keep-out
#
# The cipher engine owns the northeast quarter on every layer up to TopMetal1.
odb::dbBlockage_create $block [dbu $half] [dbu $half] [dbu $side] [dbu $side]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer [dbu $half] [dbu $half] [dbu $side] [dbu $side]
  if {[$layer getName] eq "TopMetal1"} {
    break
  }
}

# The row whose top edge meets the keep-out's south edge would have its rail there cut off by the
# keep-out, and its cells would take their ground current along the row from the west. Every row
# that meets the keep-out ends at the keep-out's west edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [dbu $half] || [$box xMax] <= [dbu $half]} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {([dbu $half] - $x) / $spacing}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $spacing
  }
}

# partitions
#
# Partition outline p x q and channel c as derived in the specification's floorplan section:
# u_partition2, u_partition1 and u_partition0 are stacked up the west edge, and u_partition3 lies
# in the southeast corner, mirrored about y. Every partition's pins are on the edge that faces the
# top region between them: the east edge of the west column and the west edge of u_partition3.
# Every corner is a multiple of four tracks.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lzjh_partition"} {
    dict set partitions [$inst getName] $inst
  }
}
set sample [lindex [dict values $partitions] 0]
set p [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set q [expr {[[$sample getMaster] getHeight] / double($dbu)}]
set channel_y [expr {($side - 3.0 * $q) / 2.0}]
set places [dict create \
  u_partition0 [list 0 [expr {$side - $q}] MX] \
  u_partition1 [list 0 [expr {$q + $channel_y}] MX] \
  u_partition2 [list 0 0 R0] \
  u_partition3 [list [expr {$side - $p}] 0 MY]]
dict for {name place} $places {
  lassign $place x y orientation
  place_block [dict get $partitions $name] $x $y $orientation
}

# channels of the west column
#
# Cells in a channel would send their wires out through its mouth, which the ingress wires need.
# The lowest channel keeps cells only within 300 um of the west edge, for the ingress port
# buffers; the upper channel keeps none. Within 200 um, the rows that the partitions' halos leave
# at S = 3427.2 um held only 149 of the 168 delay cells and strong buffers, and the others were
# legalized next to the registers, 1.5 mm away.
set lower [expr {$q}]
set upper [expr {2.0 * $q + $channel_y}]
odb::dbBlockage_create $block [dbu 300.0] [dbu $lower] [dbu $p] [dbu [expr {$lower + $channel_y}]]
odb::dbBlockage_create $block 0 [dbu $upper] [dbu $p] [dbu [expr {$upper + $channel_y}]]

# the rows under the south-edge and ingress pins, whose Metal2 pins would shut in cell pins there
odb::dbBlockage_create $block [dbu $p] 0 [dbu [expr {$side - $p}]] [dbu 3.78]
odb::dbBlockage_create $block 0 [dbu $lower] [dbu 3.84] [dbu [expr {$lower + $channel_y}]]

# SRAMs
#
# The output counter and the egress buffer lie under the cipher keep-out, pins down, east of the
# egress pins; the descriptor table and the input counter lie above u_partition3, pins up. Both
# rows start 61.44 um east of u_partition3's west edge, where the scheduler, the counters and the
# egress unit sit, so that a larger die does not carry them away from their logic. The descriptor
# table is the west one of its row: its address and enable pins sit at its middle, and its paths
# from the scheduler in the south block are the top's longest (-0.196 ns routed with the input
# counter west of it at S = 3427.2 um, where the counters kept 0.6 ns). The south block
# between u_partition2 and u_partition3 holds no SRAM, since one there would stand in the way of
# the south-edge pins' wires or of the block's exit to the inner band. Rows start on multiples of
# 1.68 um for the Metal5 straps.
#
# The north row rises until its 5 um halo covers the highest cell row below the keep-out. A row
# left between them at S = 3427.2 um got a Metal4 strap too short for a via, and the via stacks
# from its rail were left unconnected.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set last_row_top [expr {$row_height * (ceil($half / $row_height - 1e-6) - 1)}]
set north_y [expr {1.68 * ceil(($last_row_top + 0.3 - 5.0 - 118.78) / 1.68)}]
set south_y [expr {1.68 * ceil(($q + 20.0) / 1.68)}]
set west_x [expr {0.48 * round(($side - $p + 61.44) / 0.48)}]
set sram_places [dict create \
  u_egress.u_buffer.u_macro [list [expr {$west_x + 416.64 + 28.8}] $north_y R0] \
  u_byte_counters.u_output_count.u_macro [list $west_x $north_y R0] \
  u_scheduler.u_descriptor.u_macro [list $west_x $south_y MX] \
  u_byte_counters.u_input_count.u_macro [list [expr {$west_x + 784.48 + 28.8}] $south_y MX]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq "lzjh_partition"} {
    continue
  }
  foreach {pattern place} $sram_places {
    if {[string match *$pattern [$inst getName]]} {
      lassign $place x y orientation
      place_block $inst $x $y $orientation
    }
  }
}

# channel under the inner band's SRAMs
#
# The 20 um between u_partition3 and the descriptor table and input counter, and the gap between
# those two, hold no cells. Cells there could send their wires out only through the gap, which
# global routing then filled to 123% (run t32).
set south_boxes {}
foreach inst [$block getInsts] {
  foreach pattern {u_scheduler.u_descriptor.u_macro u_byte_counters.u_input_count.u_macro} {
    if {[string match *$pattern [$inst getName]]} {
      lappend south_boxes [$inst getBBox]
    }
  }
}
set south_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $south_boxes]
lassign $south_boxes west east
odb::dbBlockage_create $block [$west xMin] [dbu $q] [dbu $side] [$west yMin]
odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {![$inst isPlaced]} {
      error "[$inst getName] has no place in the floorplan"
    }
  }
}

source $::env(FLOW_SCRIPTS)/top_pins.tcl
