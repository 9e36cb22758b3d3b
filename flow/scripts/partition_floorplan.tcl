# partition floorplan: scan flops and the SRAM rows
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# SRAM rows
#
# The three slots' SRAMs lie in rows along the south edge of the core, away from the pin corner,
# with the 256x64 west and the 256x32 east of each row. Mirrored about x, their pins face north
# towards the lane logic. The first row starts on the first multiple of four Metal5 tracks in the
# core, and the rows are 211.68 um apart, a multiple of the cell row and of four Metal5 tracks,
# which leaves gaps of 93 um for the SRAM input and output registers, open at both ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch 211.68
set middle_gap 29.12
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set first_row [expr {1.68 * ceil($core_bottom / 1.68 - 0.001)}]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {slot\D*(\d+).*\.u_(history|trie)\.u_macro$} $name -> slot kind]} {
    continue
  }
  dict set slots $slot $kind $inst
}

dict for {slot memories} $slots {
  set trie [dict get $memories trie]
  set history [dict get $memories history]
  set trie_width [expr {[[$trie getMaster] getWidth] / double($dbu)}]
  set history_width [expr {[[$history getMaster] getWidth] / double($dbu)}]
  set row_width [expr {$trie_width + $middle_gap + $history_width}]
  set x [expr {0.48 * round(($die_width - $row_width) / 2.0 / 0.48)}]
  set y [expr {$first_row + $slot * $row_pitch}]
  place_macro -macro_name [$trie getName] -location [list $x $y] -orientation MX
  place_macro -macro_name [$history getName] -location [list [expr {$x + $trie_width + $middle_gap}] $y] -orientation MX
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}
