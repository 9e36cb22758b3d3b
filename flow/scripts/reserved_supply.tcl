# supply straps off the reserved Metal4 lines
#
# Beside an SRAM row the grid generator moves a core strap sideways onto a reserved line. Such a
# piece, with the vias on it, is moved to the nearest place midway between two reserved lines;
# the rails and straps that it joins still cross it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round(1.92 * $dbu)}]
set moved 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set pieces {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal4"} {
        continue
      }
      set line [expr {$step * (([$sbox xMin] + $step - 1) / $step)}]
      if {$line <= [$sbox xMax]} {
        lappend pieces $sbox
      }
    }
    foreach piece $pieces {
      lassign [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]] x1 y1 x2 y2
      set centre [expr {($x1 + $x2) / 2}]
      set shift [expr {$step * ($centre / $step) + $step / 2 - $centre}]
      if {$shift < 0} {
        incr shift $step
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
      odb::dbSBox_create $swire $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 $type
      foreach entry $vias {
        lassign $entry via x y
        odb::dbSBox_create $swire $via [expr {$x + $shift}] $y $type
      }
      incr moved
    }
  }
}
puts "supply pieces moved off reserved Metal4 lines: $moved"
