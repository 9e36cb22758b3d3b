# the chip's tracks closed to the router
#
# Leaving every fourth Metal4 and Metal5 track out of the track grid keeps wires off their lines,
# but not the detailed router's short jogs and via pads. A thin obstruction on each reserved line
# closes them. It is as wide as the layers' minimum wire, 0.2 um, so that a chip wire of that width
# on the line keeps the layers' spacing from every block wire; the tracks beside it keep more than
# that spacing from it. Global routing runs without them, since it would count several tracks lost
# to each.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {round(0.1 * $dbu)}]
set lines 0
foreach {layer_name pitch} {Metal4 1.92 Metal5 1.68} {
  set layer [$tech findLayer $layer_name]
  set step [expr {round($pitch * $dbu)}]
  if {[$layer getDirection] eq "VERTICAL"} {
    for {set x [expr {$step * (([$die xMin] + $step - 1) / $step)}]} {$x <= [$die xMax]} {incr x $step} {
      odb::dbObstruction_create $block $layer [expr {max($x - $half, [$die xMin])}] [$die yMin] \
        [expr {min($x + $half, [$die xMax])}] [$die yMax]
      incr lines
    }
  } else {
    for {set y [expr {$step * (([$die yMin] + $step - 1) / $step)}]} {$y <= [$die yMax]} {incr y $step} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {max($y - $half, [$die yMin])}] \
        [$die xMax] [expr {min($y + $half, [$die yMax])}]
      incr lines
    }
  }
}
puts "reserved track obstructions: $lines"
