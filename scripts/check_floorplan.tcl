# Holds a placed level to its floorplan and scan targets. Reads the placed DEF with the LEFs, and
# the level's flow settings; prints one line per finding and FAIL or PASS at the end.
#
# Each finding belongs to a target, keyed floorplan.LEVEL.TARGET. A finding whose key stands in
# the pending file (rows of a key and its reason) is printed as OPEN with that reason and does not
# fail the check; every other finding does.
# Environment: LEVEL, DEF, LEFS, CONFIG (the level's config.mk), PENDING (the pending file).
set level $::env(LEVEL)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side_x [expr {[$die dx] / double($dbu)}]
set side_y [expr {[$die dy] / double($dbu)}]
set failures 0
set open 0

# open items of the project: a key without a colon, then its reason
set pending {}
if {[file exists $::env(PENDING)]} {
  set file [open $::env(PENDING)]
  foreach row [split [read $file] \n] {
    if {[regexp {^(\S+)\s+(.*)$} [string trim $row] -> key reason] && [string first : $key] < 0} {
      dict set pending $key $reason
    }
  }
  close $file
}

proc fail {target text} {
  global failures open pending level
  set key floorplan.$level.$target
  if {[dict exists $pending $key]} {
    incr open
    puts "OPEN $text ($key: [dict get $pending $key])"
  } else {
    incr failures
    puts "FAIL $text"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set file [open $::env(CONFIG)]
set config [read $file]
close $file
proc setting {name} {
  global config
  if {![regexp "(?n)^export $name\\s*=\\s*(.*)\$" $config -> value]} {
    return ""
  }
  return [string trim $value]
}

# routing layers
set top_layer [dict get {lzjh_partition Metal5 langholm_cmp TopMetal1} $level]
if {[setting MIN_ROUTING_LAYER] ne "Metal2" || [setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail routing_layers "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], expected Metal2 to $top_layer"
}

# reserved tracks: no Metal4 or Metal5 track on a multiple of four pitches from the origin
foreach {layer_name pitch} {Metal4 0.48 Metal5 0.42} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail reserved_tracks "no $layer_name tracks"
    continue
  }
  set step [expr {round(4 * $pitch * $dbu)}]
  set tracks [expr {$layer_name eq "Metal4" ? [$grid getGridX] : [$grid getGridY]}]
  set reserved [llength [lmap track $tracks { expr {$track % $step == 0 ? $track : [continue]} }]]
  if {$reserved} {
    fail reserved_tracks "$reserved $layer_name tracks lie on reserved positions"
  }
}

# outline on the four-track grid
foreach {value unit} [list [$die dx] 1.92 [$die dy] 1.68] {
  if {$value % round($unit * $dbu)} {
    fail outline "outline [um $value] um is no multiple of $unit um"
  }
}

# macros: orientation and place
set macro_area 0
set region_area [expr {double([$die dx]) * [$die dy]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box dx]) * [$box dy]}]
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {[$master getName] eq "lzjh_partition"} {
    set expected [dict get {u_partition0 MX u_partition1 MX u_partition2 R0 u_partition3 MY} $name]
    if {$orientation ne $expected} {
      fail macros "$name is placed $orientation, expected $expected"
    }
    if {[$box xMin] % round(1.92 * $dbu) || [$box yMin] % round(1.68 * $dbu)} {
      fail macros "$name at ([um [$box xMin]], [um [$box yMin]]) is off the four-track grid"
    }
    set region_area [expr {$region_area - double([$box dx]) * [$box dy]}]
    set macro_area [expr {$macro_area - double([$box dx]) * [$box dy]}]
  } elseif {$level eq "lzjh_partition"} {
    # south rows face north (MX), the north row faces south (R0)
    set north_row [expr {[$box yMin] > [$die dy] / 2}]
    if {$orientation ne [expr {$north_row ? "R0" : "MX"}]} {
      fail macros "$name is placed $orientation; its pins must face the lane logic"
    }
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail macros "$name is not fixed"
  }
}

# cipher keep-out
if {$level eq "langholm_cmp"} {
  set half [expr {[$die dx] / 2}]
  set region_area [expr {$region_area - double($half) * $half}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $half && [$box yMin] <= $half && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] && ![$blockage isSoft]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail cipher_keepout "no hard placement blockage over the cipher quarter"
  }
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $half && [$box yMin] <= $half && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set found 1
      }
    }
    if {!$found} {
      fail cipher_keepout "no $layer_name routing blockage over the cipher quarter"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $half && [$box yMax] > $half} {
      fail cipher_keepout "[$inst getName] lies in the cipher quarter"
    }
  }
}

# utilization over the level's own region, standard cells and its SRAMs, without fill
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $region_area}]
# The target of 62% is read on the routed layout. Placement reads lower by what hold, timing and
# clock-tree repairs add later, as measured on the routed levels (6.4 points on run p20, 7.4 on
# t35n), and a placed level more than four points off 62% less that growth has an outline that is
# grossly wrong.
set growth [dict get {lzjh_partition 6.4 langholm_cmp 7.4} $level]
set placed_target [expr {62.0 - $growth}]
puts [format "utilization %.1f%% over %.0f um2, placed target %.1f%%" $utilization [expr {$region_area / $dbu / $dbu}] $placed_target]
if {abs($utilization - $placed_target) > 4.0} {
  fail utilization [format "utilization %.1f%% is off the placed target of %.1f%% by more than four points" $utilization $placed_target]
}

# pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    return [$bpin getBBox]
  }
  return ""
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail pins "$name is not placed"
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$level eq "lzjh_partition"} {
    if {$x < $side_x - 1.0} {
      fail pins "$name at ($x, $y) is off the east edge"
    }
    continue
  }
  set partition [[ord::get_db] findMaster lzjh_partition]
  set p [um [$partition getWidth]]
  set q [um [$partition getHeight]]
  set half [expr {$side_x / 2.0}]
  # ingress in the lowest channel on the west edge; everything but egress on the south edge
  # between u_partition2 and u_partition3
  switch -glob $name {
    in_* { set ok [expr {$x < 1.0 && $y > $q && $y < $q + ($side_y - 3.0 * $q) / 2.0}] }
    out_* { set ok [expr {($x > $half - 1.1 && $x < $half && $y >= $half) || ($y > $half - 1.1 && $y < $half && $x >= $half)}] }
    default { set ok [expr {$y < 1.0 && $x > $p && $x < $side_x - $p}] }
  }
  if {!$ok} {
    fail pins "$name at ($x, $y) is off its edge"
  }
}

# scan chains: every scan flop is stitched and enabled by scan_en
#
# A chain starts at a scan flop or, at the top, at a partition's scan input. Nets count as one through the buffers and pairs of inverters that placement puts on them.
proc buffered {net} {
  set found [list $net 0]
  set nets [list $net]
  for {set index 0} {$index < [llength $found]} {incr index 2} {
    lassign [lrange $found $index $index+1] current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        continue
      }
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
        lappend found $output [expr {$kind eq "inv" ? !$inverted : $inverted}]
      }
    }
  }
  return [lmap {net inverted} $found { expr {$inverted ? [continue] : $net} }]
}
set enables [buffered [[$block findBTerm scan_en] getNet]]
set starts {}
set inputs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr inputs
    lappend starts {*}[buffered [$bterm getNet]]
  }
}
set flops 0
set heads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" && [$iterm getNet] in $starts} {
        incr heads
      }
    }
    continue
  }
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  incr flops
  if {[[$inst findITerm SCE] getNet] ni $enables} {
    fail scan "[$inst getName] has SCE off scan_en"
  }
  set input [[$inst findITerm SCD] getNet]
  if {$input eq "NULL"} {
    fail scan "[$inst getName] is on no chain"
  } elseif {$input in $starts} {
    incr heads
  }
}
puts "scan flops $flops, chains $heads of $inputs"
if {$heads != $inputs} {
  fail scan "$heads chains start at the $inputs scan inputs"
}

puts [expr {$failures ? "FAIL $level: $failures findings, $open open" : "PASS $level, $open open"}]
exit [expr {$failures ? 1 : 0}]
