# partition floorplan: scan flops and the SRAM rows
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# SRAM rows
#
# Slots 0 and 1 lie in rows along the south edge of the core, and slot 2 along the north edge from
# its west end, with the 256x64 west of the 256x32 in each row. The south rows are mirrored about
# x so that their pins face north, and the north row keeps its pins on its south edge, so that
# both rows next to the lane logic face it. Only slot 0's registers, in the gap between the south
# rows, reach the logic past another row, through the row's three exits (41, 29 and 41 um wide),
# which are kept free of cells beside both south rows. Three stacked rows would send two rows'
# buses, about 600 nets, through those exits, which hold about 260 wires. The north row needs no
# middle exit; its SRAMs stand 9.6 um apart, because a narrower gap breaks the well spacing rule
# NW.b1. Rows start on multiples of four Metal5 tracks, and the south rows are 181.44 um apart, a
# multiple of the cell row and of four Metal5 tracks, which leaves a gap of 62.66 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch 181.44
set middle_gap 29.12
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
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
  set height [expr {[[$trie getMaster] getHeight] / double($dbu)}]
  if {$slot < 2} {
    set gap $middle_gap
    set row_width [expr {$trie_width + $gap + $history_width}]
    set x [expr {0.48 * round(($die_width - $row_width) / 2.0 / 0.48)}]
    set y [expr {$first_row + $slot * $row_pitch}]
    set orientation MX
  } else {
    set gap 9.6
    set row_width [expr {$trie_width + $gap + $history_width}]
    set x $core_left
    set y [expr {1.68 * floor(($core_top - $height) / 1.68)}]
    set orientation R0
  }
  place_macro -macro_name [$trie getName] -location [list $x $y] -orientation $orientation
  place_macro -macro_name [$history getName] -location [list [expr {$x + $trie_width + $gap}] $y] -orientation $orientation

  # exits beside the south rows
  if {$slot < 2} {
    set bottom [expr {round($y * $dbu)}]
    set top [expr {round(($y + $height) * $dbu)}]
    set edges [list 0 $x [expr {$x + $trie_width}] [expr {$x + $trie_width + $middle_gap}] [expr {$x + $row_width}] $die_width]
    foreach {left right} $edges {
      odb::dbBlockage_create $block [expr {round($left * $dbu)}] $bottom [expr {round($right * $dbu)}] $top
    }
  }
}

# SRAM output registers
#
# Each slot's output registers and their clock gates are kept beside its SRAMs' pins: in the gap
# between the south rows for slot 0, and in a 40 um band on the pin side of the row for slots 1
# and 2. Left to the placer, they drift towards their loads, and the SRAM's read path does not
# close. The gap holds slot 0's registers and tie cells alone, across its whole width, because
# every other cell there adds wires through the exits.
set band 40.0

# the tie cell behind a net and its buffers, if any
proc constant_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master_name]} {
      return $master_name
    }
    if {![string match sg13g2_buf_* $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
dict for {slot memories} $slots {
  set trie [dict get $memories trie]
  set bounds [$trie getBBox]
  set history_bounds [[dict get $memories history] getBBox]
  set left [$bounds xMin]
  set right [$history_bounds xMax]
  if {$slot == 0} {
    set left [[$block getDieArea] xMin]
    set right [[$block getDieArea] xMax]
    set bottom [$bounds yMax]
    set top [expr {round(($first_row + $row_pitch) * $dbu)}]
  } elseif {$slot == 1} {
    set bottom [$bounds yMax]
    set top [expr {$bottom + round($band * $dbu)}]
  } else {
    set top [$bounds yMin]
    set bottom [expr {$top - round($band * $dbu)}]
  }
  set region [odb::dbRegion_create $block "slot${slot}_outputs"]
  odb::dbBox_create $region $left $bottom $right $top
  $region setRegionType [expr {$slot == 0 ? "EXCLUSIVE" : "INCLUSIVE"}]
  set group [odb::dbGroup_create $region "slot${slot}_outputs"]
  # instance names escape their brackets
  set prefix "g_slot\[$slot\].u_slot."
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] == 0 && [regexp {rdata|_gate|read_q} $name] && [[$inst getMaster] getType] eq "CORE"} {
      $group addInst $inst
    }
  }

  # constant pins
  #
  # Synthesis drives every constant pin of the design from one tie cell, which repair would spread
  # into a buffer tree over the whole partition. Each SRAM gets its own tie cells, one for each
  # eight pins, beside those pins and in the slot's group.
  foreach macro [list $trie [dict get $memories history]] {
    set constants {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set master_name [constant_source $net]
      if {$master_name ne ""} {
        dict lappend constants $master_name $iterm
      }
    }
    dict for {master_name pins} $constants {
      set master [[ord::get_db] findMaster $master_name]
      set output [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
      for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set chunk [lrange $pins $first [expr {$first + 7}]]
        set name "[$macro getName]_tie_[llength [$group getInsts]]"
        set tie [odb::dbInst_create $block $master $name]
        set pin_box [[lindex $chunk 0] getBBox]
        set y [expr {$slot < 2 ? [$bounds yMax] + round(2 * $dbu) : [$bounds yMin] - round(6 * $dbu)}]
        $tie setLocation [$pin_box xMin] $y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $output] connect $net
        foreach iterm $chunk {
          $iterm disconnect
          $iterm connect $net
        }
        $group addInst $tie
      }
    }
  }
  puts "slot $slot outputs: [llength [$group getInsts]] cells"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}
