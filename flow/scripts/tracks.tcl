# routing tracks on the cells' grid, with the chip's reserved tracks left out
#
# Every fourth Metal4 and Metal5 track from the die origin belongs to the chip. Leaving it out of the
# track grid keeps the router off it, and since outlines and placements are multiples of four tracks,
# the same tracks stay free in every mirrored partition.

foreach layer_name {Metal1 Metal2 Metal3} {
  make_tracks $layer_name -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# reserved Metal4 and Metal5 tracks
proc reserved_grid {layer_name x_pitch y_pitch direction} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [odb::dbTrackGrid_create $block $layer]
  set x_step [expr {round($x_pitch * $dbu)}]
  set y_step [expr {round($y_pitch * $dbu)}]
  set x_count [expr {[$die dx] / $x_step + 1}]
  set y_count [expr {[$die dy] / $y_step + 1}]
  if {$direction eq "vertical"} {
    for {set track 1} {$track < 4} {incr track} {
      $grid addGridPatternX [expr {$track * $x_step}] [expr {($x_count + 3 - $track) / 4}] [expr {4 * $x_step}]
    }
    $grid addGridPatternY 0 $y_count $y_step
  } else {
    $grid addGridPatternX 0 $x_count $x_step
    for {set track 1} {$track < 4} {incr track} {
      $grid addGridPatternY [expr {$track * $y_step}] [expr {($y_count + 3 - $track) / 4}] [expr {4 * $y_step}]
    }
  }
}
reserved_grid Metal4 0.48 0.42 vertical
reserved_grid Metal5 0.48 0.42 horizontal
