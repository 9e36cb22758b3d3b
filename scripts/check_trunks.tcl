# clock trunks on Metal4 and Metal5, but for pin access
#
# Pin access is a connected piece of Metal1 to Metal3 that touches a pin of the net on the pin's
# own layer and holds at most 3 um of wire: a via stack and the jog from a pin under a supply
# strap to the nearest free Metal4 track, at most a strap's width and one period of the reserved
# pattern (0.96 + 1.92 um). A pin above Metal3, such as a partition's core_clk pin on Metal5, is
# reached on its own layer and has no pin access below it. An output port's pin on Metal2 or
# Metal3 is reached by pin access like a cell's.
set level $::env(LEVEL)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stub_limit [expr {round(3.0 * $dbu)}]

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

source [file join [file dirname [info script]] clock_tree.tcl]
if {[$block findBTerm core_clk] eq "NULL" || [[$block findBTerm core_clk] getNet] eq "NULL"} {
  puts "FAIL $level: no core_clk port"
  exit 1
}
set tree [clock_tree $block]
set clock_nets [dict get $tree nets]
set leaves [dict get $tree leaves]
set divided [dict get $tree divided]
set trunks [dict get $tree trunks]
set partition_trunks [dict get $tree partition_trunks]
set port_trunks [dict get $tree port_trunks]
set partition_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
    incr partition_pins
  }
}
puts "clock nets [dict size $clock_nets], trunks [llength $trunks], divided-clock nets [llength $divided]"
puts "leaf loads: [join [lmap {kind count} $leaves { list $kind $count }] {, }]"
if {$partition_pins} {
  puts "partition core_clk pins $partition_pins, on trunks [llength $partition_trunks]:\
    [join [lsort [lmap net $partition_trunks { $net getName }]] {, }]"
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && [dict exists $clock_nets [$bterm getNet]]} {
    lappend ports [$bterm getName]
  }
}
if {[llength $ports]} {
  puts "clock output ports [join [lsort $ports] {, }], on trunks [llength $port_trunks]:\
    [join [lsort [lmap net $port_trunks { $net getName }]] {, }]"
}
if {![llength $trunks]} {
  puts "FAIL $level: no clock trunk found"
  exit 1
}

# pin shapes of a net, each with its layers
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set box [$iterm getBBox]
    lappend boxes [list [lsort -unique $layers] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [list [[$box getTechLayer] getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $boxes
}

proc share_layer {first second} {
  foreach layer $first {
    if {$layer in $second} {
      return 1
    }
  }
  return 0
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# pieces of connected low wiring, by union of touching items on a shared layer
proc find_root {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

set low_layers {Metal1 Metal2 Metal3}
set lengths {}
set routed 0
set stubs 0
set longest_stub 0
set violations 0
set violation_length 0
set longest {0 "" ""}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed

  # items: layers, box, wire length
  set items {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {
        expr {[$layer getName] in $low_layers ? [$layer getName] : [continue]}
      }]
      if {[llength $layers]} {
        lappend items [list $layers $box 0]
      }
      continue
    }
    set name [[$shape getTechLayer] getName]
    set long [expr {max([$shape getDX], [$shape getDY])}]
    set short [expr {min([$shape getDX], [$shape getDY])}]
    set length [expr {$long - $short}]
    dict incr lengths $name $length
    if {$name ni {Metal4 Metal5}} {
      if {$length > [lindex $longest 0]} {
        set longest [list $length $name [$net getName]]
      }
    }
    if {$name in $low_layers} {
      lappend items [list [list $name] $box $length]
    } elseif {$name ni {Metal4 Metal5}} {
      incr violations
      incr violation_length $length
      if {$violations <= 20} {
        puts "  [$net getName]: [um $length] um on $name"
      }
    }
  }
  if {![llength $items]} {
    continue
  }

  set count [llength $items]
  set parents {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parents $index
  }
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $items $first] first_layers first_box
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $items $second] second_layers second_box
      if {[share_layer $first_layers $second_layers] && [touches $first_box $second_box]} {
        lset parents [find_root $parents $second] [find_root $parents $first]
      }
    }
  }

  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    dict lappend pieces [find_root $parents $index] $index
  }
  set pins [pin_boxes $net]
  dict for {root members} $pieces {
    set total 0
    set at_pin 0
    foreach member $members {
      lassign [lindex $items $member] layers box length
      incr total $length
      foreach pin $pins {
        lassign $pin pin_layers pin_box
        if {[share_layer $layers $pin_layers] && [touches $box $pin_box]} {
          set at_pin 1
        }
      }
    }
    if {$at_pin && $total <= $stub_limit} {
      incr stubs
      set longest_stub [expr {max($longest_stub, $total)}]
      continue
    }
    incr violations
    incr violation_length $total
    if {$violations <= 20} {
      set where [lindex $items [lindex $members 0] 1]
      puts "  [$net getName]: [um $total] um of Metal1 to Metal3 near ([um [lindex $where 0]], [um [lindex $where 1]])[expr {$at_pin ? "" : ", on no pin of the net on the pin's layer"}]"
    }
  }
}

puts "trunk nets routed $routed of [llength $trunks]"
foreach layer [lsort [dict keys $lengths]] {
  puts [format "  %-10s %10.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
}
lassign $longest length layer name
puts "longest segment off Metal4 and Metal5: [expr {$length ? "[um $length] um on $layer ($name)" : "none"}]"
puts "pin-access stubs $stubs, longest [um $longest_stub] um (allowed [um $stub_limit] um)"
puts "trunk wiring off Metal4 and Metal5 beyond pin access: $violations pieces, [um $violation_length] um"
if {$routed == 0} {
  puts "FAIL $level: no clock trunk is routed in the DEF"
  exit 1
}
if {$routed < [llength $trunks]} {
  puts "FAIL $level: [expr {[llength $trunks] - $routed}] trunk nets are not routed"
  exit 1
}
if {$violations} {
  puts "FAIL $level: trunk wiring lies off Metal4 and Metal5"
  exit 1
}
puts "PASS $level"
