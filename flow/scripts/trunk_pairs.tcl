# trunk loads apart from their drivers
#
# A trunk between two tree buffers that stand side by side lies within one routing cell, and the
# router joined such a pair on Metal2 and Metal3 (run t39: clknet_6_0_0_core_clk, 3.52 um, buffers
# 3.84 um apart). The load of such a trunk moves 10 to 20 um away from its driver, clear of the
# Metal4 straps and of macros, and the placement is legalized again. That holds for every load of
# a trunk with several: in run t47 a leaf buffer 3.84 um beside its driver, one of four loads, was
# joined on Metal3 (3.20 um). Needs the trunk list and the strap test of trunk_buffers.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set near [expr {round(8.0 * $dbu)}]
set spread 0

# macros and placement blockages, which the legalizer would push a moved cell back out of
set ::obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend ::obstacles [$blockage getBBox]
}
proc clear_of_obstacles {inst x} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  foreach obstacle $::obstacles {
    if {$x + $width > [$obstacle xMin] && $x < [$obstacle xMax] &&
        [$box yMax] > [$obstacle yMin] && [$box yMin] < [$obstacle yMax]} {
      return 0
    }
  }
  return 1
}

foreach name $::clock_trunk_nets {
  set net [$block findNet $name]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach load $loads {
    if {[[$load getMaster] isBlock] || [$load isFixed]} {
      continue
    }
    lassign [$load getLocation] load_x load_y
    if {abs($driver_x - $load_x) + abs($driver_y - $load_y) >= $near} {
      continue
    }

    # away from the driver first, else past it on its other side
    set away [expr {$load_x >= $driver_x ? 1 : -1}]
    set target ""
    foreach side [list $away [expr {-$away}]] {
      set start [expr {$side == $away ? $load_x : $driver_x}]
      for {set step 21} {$step <= 42 && $target eq ""} {incr step} {
        set x [expr {$start + $side * $step * $site}]
        if {[clear_of_obstacles $load $x] && ![pins_under_strap $load [expr {$x - $load_x}]]} {
          set target $x
        }
      }
    }
    if {$target eq ""} {
      continue
    }
    $load setLocation $target $load_y
    incr spread
  }
}
puts "trunk loads moved apart from their drivers: $spread"
if {$spread} {
  source $::env(FLOW_SCRIPTS)/placing.tcl
  detailed_placement
  check_placement -verbose
}
