# partition supply pins joined to the top grid
#
# Each partition's TopMetal1 supply straps stop just inside its outline. Every strap end that faces
# the top region or a channel is carried on by a TopMetal1 stub of the strap's width to the nearest
# top Metal5 strap of its net beyond the outline, and joined to it by a row of three TopVia1 cuts.
# The top's Metal5 pitch puts a VDD and a VSS strap into each channel between partitions.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set cut [$tech findVia TopVia1EWNS]
set reach [expr {round(40.0 * $dbu)}]
set overlap [expr {round(1.0 * $dbu)}]
set pad [expr {round(0.8 * $dbu)}]
set cut_pitch [expr {round(0.84 * $dbu)}]

# Metal5 straps of a net, as {x_min x_max y_centre}
proc metal5_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend straps [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
  return $straps
}

# a partition's supply pin shapes on a layer, in the top's coordinates, as {x1 y1 x2 y2}
proc partition_supply_boxes {inst net_name layer} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer} {
        continue
      }
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend boxes [list [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] \
        [expr {$x2 + [$box xMin]}] [expr {$y2 + [$box yMin]}]]
    }
  }
  return $boxes
}

set stubs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "lzjh_partition"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [metal5_straps $net $metal5]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap_box [partition_supply_boxes $inst $net_name $top_metal] {
      lassign $strap_box x1 y1 x2 y2
      # south end, then north end, unless the outline meets the die edge there
      foreach {end edge direction} [list $y1 [$box yMin] -1 $y2 [$box yMax] 1] {
        if {$edge == [$die yMin] || $edge == [$die yMax]} {
          continue
        }
        set target ""
        foreach strap $straps {
          lassign $strap strap_x1 strap_x2 centre
          set distance [expr {($centre - $edge) * $direction}]
          if {$distance > 0 && $distance < $reach && $strap_x1 <= $x1 && $strap_x2 >= $x2} {
            if {$target eq "" || $distance < [expr {($target - $edge) * $direction}]} {
              set target $centre
            }
          }
        }
        if {$target eq ""} {
          error "no $net_name Metal5 strap within reach of [$inst getName]'s strap at x [expr {$x1 / double($dbu)}] um"
        }
        set from [expr {$end - $direction * $overlap}]
        set to [expr {$target + $direction * $pad}]
        odb::dbSBox_create $swire $top_metal [expr {min($x1, $x2)}] [expr {min($from, $to)}] \
          [expr {max($x1, $x2)}] [expr {max($from, $to)}] STRIPE
        set centre_x [expr {($x1 + $x2) / 2}]
        foreach offset [list [expr {-$cut_pitch}] 0 $cut_pitch] {
          odb::dbSBox_create $swire $cut [expr {$centre_x + $offset}] $target STRIPE
        }
        incr stubs
      }
    }
  }
}
puts "partition supply stubs: $stubs"
