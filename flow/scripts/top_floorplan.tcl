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

# partitions
#
# Partition outline p x q and channel c as derived in the specification's floorplan section:
# the west arm stacks u_partition0 (far) over u_partition1, mirrored about x so that their pin
# corners face the inner strip and the inner band; the south arm puts u_partition2 (R0) and
# u_partition3 (mirrored about y) side by side. Every corner is a multiple of four tracks.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lzjh_partition"} {
    dict set partitions [$inst getName] $inst
  }
}
set sample [lindex [dict values $partitions] 0]
set p [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set q [expr {[[$sample getMaster] getHeight] / double($dbu)}]
set channel_x 28.8
set channel_y [expr {($side - 3.0 * $q) / 2.0}]
set places [dict create \
  u_partition0 [list 0 [expr {$side - $q}] MX] \
  u_partition1 [list 0 [expr {$q + $channel_y}] MX] \
  u_partition2 [list [expr {$side - 2.0 * $p - $channel_x}] 0 R0] \
  u_partition3 [list [expr {$side - $p}] 0 MY]]
dict for {name place} $places {
  lassign $place x y orientation
  place_block [dict get $partitions $name] $x $y $orientation
}

# SRAMs
#
# The egress buffer and the output counter lie under the cipher keep-out, pins down, east of the
# egress pins; the descriptor table lies at the east end of the inner band above the south arm,
# pins up and clear of u_partition3's pins; the input counter lies in the southwest block beside
# the ingress pins, pins up. Rows start on multiples of 1.68 um for the Metal5 straps.
set band_top [expr {$half - 12.0}]
set north_y [expr {1.68 * floor(($band_top - 118.78) / 1.68)}]
set south_y [expr {1.68 * ceil(($q + 20.0) / 1.68)}]
set east_x [expr {0.48 * round(($side - 20.0 - 784.48) / 0.48)}]
set sram_places [dict create \
  u_egress.u_buffer.u_macro [list $east_x $north_y R0] \
  u_byte_counters.u_output_count.u_macro [list [expr {$east_x - 28.8 - 416.64}] $north_y R0] \
  u_scheduler.u_descriptor.u_macro [list $east_x $south_y MX] \
  u_byte_counters.u_input_count.u_macro [list 24.96 20.16 MX]]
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

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {![$inst isPlaced]} {
      error "[$inst getName] has no place in the floorplan"
    }
  }
}

source $::env(FLOW_SCRIPTS)/top_pins.tcl
