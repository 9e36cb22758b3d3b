# trunk buffers beside the Metal4 straps
#
# A trunk drops from Metal4 onto a buffer's pin only where the tracks over the pin are free. Under a
# strap, which fills the three tracks between two reserved ones, the router jogs on Metal2 or Metal3
# to the next free track. Buffers and inverters on a trunk move sideways, by whole sites, until none
# of their signal pins lies within a strap's gap or on the reserved tracks beside it.
source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set ::strap_reach [expr {round(1.2 * $dbu)}]

set ::strap_centres {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4" && [$box getDY] > [$box getDX]} {
        lappend ::strap_centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set ::strap_centres [lsort -integer -unique $::strap_centres]

proc pins_under_strap {inst offset} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {[$box xMin] + $offset}]
    set high [expr {[$box xMax] + $offset}]
    foreach centre $::strap_centres {
      if {$high > $centre - $::strap_reach && $low < $centre + $::strap_reach} {
        return 1
      }
    }
  }
  return 0
}

set buffers {}
foreach name $::clock_trunk_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      dict set buffers [$inst getName] $inst
    }
  }
}

set moved 0
set stuck 0
dict for {name inst} $buffers {
  if {[$inst isFixed] || ![pins_under_strap $inst 0]} {
    continue
  }
  set shift ""
  for {set step 1} {$step <= 8 && $shift eq ""} {incr step} {
    foreach offset [list [expr {$step * $site}] [expr {-$step * $site}]] {
      if {![pins_under_strap $inst $offset]} {
        set shift $offset
        break
      }
    }
  }
  if {$shift eq ""} {
    incr stuck
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  incr moved
}
puts "trunk buffers [dict size $buffers], moved off the Metal4 straps $moved, left $stuck"
