# supply straps off the reserved Metal4 and Metal5 lines
#
# Beside an SRAM row or a keep-out the grid generator moves a core strap sideways onto a reserved
# line. Such a piece, with the vias and via-stack pads on it, is moved to the nearest place midway
# between two reserved lines; the rails and straps that it joins still cross it there. Pads left
# behind were cut off from the grid (S = 3427.2 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach {layer_name pitch} {Metal4 1.92 Metal5 1.68} {
  set step [expr {round($pitch * $dbu)}]
  set vertical [expr {$layer_name eq "Metal4"}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set pieces {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
          continue
        }
        set low [expr {$vertical ? [$sbox xMin] : [$sbox yMin]}]
        set high [expr {$vertical ? [$sbox xMax] : [$sbox yMax]}]
        set line [expr {$step * (($low + $step - 1) / $step)}]
        if {$line <= $high} {
          lappend pieces $sbox
        }
      }
      foreach piece $pieces {
        lassign [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]] x1 y1 x2 y2
        set centre [expr {$vertical ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
        set shift [expr {$step * ($centre / $step) + $step / 2 - $centre}]
        if {$shift < 0} {
          incr shift $step
        }
        set dx [expr {$vertical ? $shift : 0}]
        set dy [expr {$vertical ? 0 : $shift}]
        # the fill pads of the via stacks move with their vias
        set pads {}
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [$sbox getWireShapeType] eq "DRCFILL" && [$sbox getTechLayer] ne [$piece getTechLayer]} {
            set pad_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set pad_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$pad_x >= $x1 && $pad_x <= $x2 && $pad_y >= $y1 && $pad_y <= $y2} {
              lappend pads [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
              odb::dbSBox_destroy $sbox
            }
          }
        }
        foreach pad $pads {
          lassign $pad pad_layer px1 py1 px2 py2
          odb::dbSBox_create $swire $pad_layer [expr {$px1 + $dx}] [expr {$py1 + $dy}] [expr {$px2 + $dx}] [expr {$py2 + $dy}] DRCFILL
        }
        set vias {}
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          lassign [$sbox getViaXY] x y
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            lappend vias [list $via $x $y]
            odb::dbSBox_destroy $sbox
          }
        }
        set layer [$piece getTechLayer]
        set type [$piece getWireShapeType]
        odb::dbSBox_destroy $piece
        odb::dbSBox_create $swire $layer [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}] $type
        foreach entry $vias {
          lassign $entry via x y
          odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
        }
        incr moved
      }
    }
  }
}
puts "supply pieces moved off reserved lines: $moved"
