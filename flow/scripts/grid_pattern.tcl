# mirror-symmetric supply straps
#
# Straps come in VDD and VSS pairs, pitch apart, with the VSS strap spacing beyond its VDD strap.
# The first VDD centre is chosen so that mirroring the outline maps the set of straps onto itself
# (VDD onto VSS), and, where a unit is given, so that every centre lies midway between two
# multiples of the unit, which keeps the straps off the reserved tracks (every fourth track, one
# unit apart). Returns the number of pairs and the first VDD centre from the outline's lower edge.
proc symmetric_straps {length pitch spacing margin unit} {
  set pairs [expr {int(floor(($length - $spacing - 2.0 * $margin) / $pitch)) + 1}]
  while {$pairs > 0} {
    set first [expr {($length - $spacing - ($pairs - 1) * $pitch) / 2.0}]
    set phase [expr {$unit > 0 ? fmod($first / $unit + 0.5, 1.0) : 0.0}]
    if {$phase < 0.001 || $phase > 0.999} {
      return [list $pairs $first]
    }
    incr pairs -1
  }
  error "no symmetric strap pattern of pitch $pitch fits $length um"
}

# pdngen places a strap by its centre, counted from the core's lower left corner, while the
# pattern counts from the outline's
proc add_symmetric_straps {grid layer width length pitch spacing margin unit} {
  lassign [symmetric_straps $length $pitch $spacing $margin $unit] pairs first
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set origin [expr {([$core xMin] - [[$block getDieArea] xMin]) / double($dbu)}]
  } else {
    set origin [expr {([$core yMin] - [[$block getDieArea] yMin]) / double($dbu)}]
  }
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$spacing - $width}] -offset [expr {$first - $origin}]
}
