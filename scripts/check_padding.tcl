# one empty site beside scan flops, clock gates, wide gates and 4:1 muxes
#
# Fill and decap cells count as empty, because they have no signal pins and take no pin access.
# Antenna diodes have a pin and count as cells.
set level $::env(LEVEL)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# kind of each master, from its pins
proc signal_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc has_pins {master names} {
  foreach name $names {
    if {[$master findMTerm $name] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc master_kind {master} {
  if {[$master getType] ni {CORE CORE_ANTENNACELL}} {
    return ""
  }
  if {[has_pins $master {SCD SCE CLK}]} {
    return scan_flop
  }
  if {[has_pins $master {GATE CLK GCLK}]} {
    return clock_gate
  }
  if {[has_pins $master {A0 A1 A2 A3 S0 S1}]} {
    return mux4
  }
  if {[$master findMTerm CLK] eq "NULL" && [signal_inputs $master] >= 4} {
    return wide_gate
  }
  return ""
}

proc is_empty {master} {
  if {[$master getType] eq "CORE_SPACER"} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG}} {
      return 0
    }
  }
  return 1
}

# site width of the rows
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
if {$site_width == 0} {
  puts "FAIL $level: no placement rows"
  exit 1
}

# cells by row, and the macros
set kinds {}
set rows {}
set macros {}
set placed 0
set widest 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  incr placed
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[is_empty $master]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set widest [expr {max($widest, [$box dx])}]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    dict set kinds $name [master_kind $master]
  }
}
if {$placed == 0} {
  puts "FAIL $level: no placed cells"
  exit 1
}

# a cell in a padding site
proc report_neighbour {inst side neighbour gap} {
  global violations shown
  incr violations
  if {[incr shown] <= 20} {
    puts "  [$inst getName] ([[$inst getMaster] getName]) has [$neighbour getName] ([[$neighbour getMaster] getName]) [um $gap] um to its $side"
  }
}

set counts {scan_flop 0 clock_gate 0 mux4 0 wide_gate 0}
set violations 0
set shown 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set last [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $cells $index] x_min x_max inst
    set kind [dict get $kinds [[$inst getMaster] getName]]
    if {$kind eq ""} {
      continue
    }
    dict incr counts $kind

    # cells of the same row that reach into the site on either side
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $cells $other] other_min other_max neighbour
      if {$other_min <= $x_min - $widest - $site_width} {
        break
      }
      if {$other_max > $x_min - $site_width && $other_min < $x_min} {
        report_neighbour $inst left $neighbour [expr {max(0, $x_min - $other_max)}]
      }
    }
    for {set other [expr {$index + 1}]} {$other <= $last} {incr other} {
      lassign [lindex $cells $other] other_min other_max neighbour
      if {$other_min >= $x_max + $site_width} {
        break
      }
      if {$other_max > $x_max} {
        report_neighbour $inst right $neighbour [expr {max(0, $other_min - $x_max)}]
      }
    }

    # macros beside the cell
    set box [$inst getBBox]
    foreach macro $macros {
      set outline [$macro getBBox]
      if {[$outline yMin] >= [$box yMax] || [$outline yMax] <= [$box yMin]} {
        continue
      }
      if {[$outline xMax] <= $x_min && $x_min - [$outline xMax] < $site_width} {
        report_neighbour $inst left $macro [expr {$x_min - [$outline xMax]}]
      }
      if {[$outline xMin] >= $x_max && [$outline xMin] - $x_max < $site_width} {
        report_neighbour $inst right $macro [expr {[$outline xMin] - $x_max}]
      }
    }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "padded cells $total: [join [lmap {kind count} $counts { list $kind $count }] {, }]"
puts "padding violations $violations"
if {$total == 0} {
  puts "FAIL $level: no cell that needs padding was found"
  exit 1
}
if {$violations} {
  puts "FAIL $level: $violations padding sites are occupied"
  exit 1
}
puts "PASS $level"
