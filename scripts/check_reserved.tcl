# no wire, via or pin shape of the level on a reserved track
#
# Every fourth Metal4 and Metal5 track from the level's origin is the chip's. A shape fails when
# it covers or touches the track's centre line. Partitions are placed at multiples of four tracks,
# so their own origin gives the top's pattern. Metal4 over an SRAM is exempt, and at the top the
# cipher quarter is not part of the L.
set level $::env(LEVEL)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# reserved lines: x = 4k pitches on vertical Metal4, y = 4k pitches on horizontal Metal5
set layers {}
foreach name {Metal4 Metal5} {
  set layer [$tech findLayer $name]
  dict set layers $name step [expr {4 * [$layer getPitch]}]
  dict set layers $name vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  puts "$name reserved every [um [dict get $layers $name step]] um in [expr {[dict get $layers $name vertical] ? "x" : "y"}] from the origin"
}

# SRAMs: macros that are not partitions, which carry the level's clock port
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm core_clk] eq "NULL"} {
    lappend srams [$inst getBBox]
  }
}

# cipher quarter at the top
set outside {}
if {$level eq "langholm_cmp"} {
  set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set outside [list $half_x $half_y [$die xMax] [$die yMax]]
}

# intervals along a line that are exempt
proc exempt_spans {name line} {
  global layers srams outside
  set spans {}
  if {[dict get $layers $name vertical]} {
    if {$name eq "Metal4"} {
      foreach box $srams {
        if {[$box xMin] <= $line && $line <= [$box xMax]} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
    if {$outside ne ""} {
      lassign $outside half_x half_y - y_max
      if {$line > $half_x} {
        lappend spans [list $half_y $y_max]
      }
    }
  } elseif {$outside ne ""} {
    lassign $outside half_x half_y x_max
    if {$line > $half_y} {
      lappend spans [list $half_x $x_max]
    }
  }
  return $spans
}

# part of [low, high] left after the exempt spans, or an empty list
proc uncovered {low high spans} {
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $low} {
      break
    }
    if {$to > $low} {
      set low $to
    }
  }
  return [expr {$low < $high ? [list $low $high] : {}}]
}

set violations 0
set shown 0
set checked {Metal4 0 Metal5 0}
set nearest {Metal4 {} Metal5 {}}
set spans {}
set groups {}

# one shape on Metal4 or Metal5
proc check_shape {name x_min y_min x_max y_max owner kind} {
  global layers violations shown checked nearest spans groups
  dict incr checked $name
  set step [dict get $layers $name step]
  if {[dict get $layers $name vertical]} {
    lassign [list $x_min $x_max $y_min $y_max] low high along_low along_high
  } else {
    lassign [list $y_min $y_max $x_min $x_max] low high along_low along_high
  }

  # distance of the shape's edge from the nearest reserved line outside it
  set first [expr {int(ceil($low / double($step)))}]
  set line [expr {$first * $step}]
  if {$line > $high} {
    set gap [expr {min($line - $high, $low - ($first - 1) * $step)}]
    set best [dict get $nearest $name]
    if {$best eq "" || $gap < $best} {
      dict set nearest $name $gap
    }
    return
  }

  for {} {$line <= $high} {incr line $step} {
    set key $name,$line
    if {![dict exists $spans $key]} {
      dict set spans $key [exempt_spans $name $line]
    }
    set left [uncovered $along_low $along_high [dict get $spans $key]]
    if {$left eq ""} {
      continue
    }
    incr violations
    dict incr groups [list $name $kind $owner]
    if {[incr shown] <= 10} {
      set axis [expr {[dict get $layers $name vertical] ? "x" : "y"}]
      puts "  $owner: $name shape ([um $x_min] [um $y_min]) ([um $x_max] [um $y_max]) on the reserved line $axis = [um $line]"
    }
  }
}

# boxes of a via on the two layers, about its origin
set via_boxes {}
proc via_shapes {via} {
  global via_boxes layers
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_boxes $via $boxes
  }
  return [dict get $via_boxes $via]
}

proc check_via {via x y owner} {
  foreach box [via_shapes $via] {
    lassign $box name x_min y_min x_max y_max
    check_shape $name [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}] $owner via
  }
}

# supply and other special wiring
set special 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        check_via $via {*}[$box getViaXY] [$net getName]
        continue
      }
      set name [[$box getTechLayer] getName]
      if {[dict exists $layers $name]} {
        check_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName] wire
      }
    }
  }
}

# signal routing
set routed 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      check_via $via $x $y [$net getName]
      continue
    }
    set name [[$shape getTechLayer] getName]
    if {[dict exists $layers $name]} {
      check_shape $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName] wire
    }
  }
}

# pins of the level
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[dict exists $layers $name]} {
        check_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName] pin
      }
    }
  }
}

puts "shapes checked: Metal4 [dict get $checked Metal4], Metal5 [dict get $checked Metal5]; special boxes $special, routed nets $routed"
foreach name {Metal4 Metal5} {
  set gap [dict get $nearest $name]
  puts "$name nearest shape edge beside a reserved line [expr {$gap eq "" ? "none" : "[um $gap] um"}]"
}
puts "shapes on reserved lines $violations"
set split {}
set signal_nets {}
dict for {group count} $groups {
  lassign $group name kind owner
  set net [$block findNet $owner]
  set class [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  dict incr split "$name $class" $count
  if {$class eq "signal"} {
    dict set signal_nets $owner 1
  }
}
puts "  [join [lmap {key count} [lsort -stride 2 $split] { string cat $key " " $count }] {, }]; signal nets [dict size $signal_nets]"
set rows [lsort -integer -decreasing -index 1 [lmap {group count} $groups { list $group $count }]]
foreach row [lrange $rows 0 19] {
  lassign $row group count
  lassign $group name kind owner
  puts [format "  %-8s %-5s %6d  %s" $name $kind $count $owner]
}
if {[llength $rows] > 20} {
  puts "  and [expr {[llength $rows] - 20}] more nets and layers"
}
if {[dict get $checked Metal4] + [dict get $checked Metal5] == 0} {
  puts "FAIL $level: no Metal4 or Metal5 shape found"
  exit 1
}
if {$routed == 0} {
  puts "FAIL $level: the DEF holds no signal routing"
  exit 1
}
if {$violations} {
  puts "FAIL $level: $violations shapes lie on reserved tracks"
  exit 1
}
puts "PASS $level"
