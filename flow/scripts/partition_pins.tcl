# partition pins on the east edge
#
# Every pin leaves on the east edge on Metal3, between the upper south SRAM row and the north row,
# where the lane logic is. Placed R0 or MX in the west column and MY in the southeast corner, that
# edge faces the top region between the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set low [expr {int(0.33 * $height)}]
set high [expr {int(0.87 * $height)}]
set_io_pin_constraint -region right:$low-$high -pin_names [port_names {*}]
foreach bus {ing_data egr_data ctl_bind_state ctl_end_state ctx_load_data ctx_unload_data} {
  lappend groups -group_pins [port_names [list $bus*]]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks {*}$groups

# core_clk on Metal5
#
# The clock enters on Metal5, so that the tree's trunk stays on Metal4 and Metal5 from the pin. It
# takes the Metal5 track nearest to where the other pins left it that is neither reserved nor in the
# gap between two reserved tracks that a Metal5 strap fills (the grid's strap pattern).
source $::env(FLOW_SCRIPTS)/grid_pattern.tcl
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
lassign [symmetric_straps $height 40.32 18.48 2.0 1.68] pairs first
set strap_gaps {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set centre [expr {$first + $pair * 40.32}]
  lappend strap_gaps [expr {int(floor($centre / 1.68))}] [expr {int(floor(($centre + 18.48) / 1.68))}]
}

set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set start [expr {round(([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu / 0.42)}]
set clock_track ""
for {set step 0} {$step < 40 && $clock_track eq ""} {incr step} {
  foreach track [list [expr {$start + $step}] [expr {$start - $step}]] {
    if {$track % 4 != 0 && [lsearch -exact $strap_gaps [expr {$track / 4}]] < 0} {
      set clock_track $track
      break
    }
  }
}
if {$clock_track eq ""} {
  error "no free Metal5 track for core_clk near track $start"
}
place_pin -pin_name core_clk -layer Metal5 -location [list $width [expr {$clock_track * 0.42}]] \
  -pin_size {0.96 0.2} -force_to_die_boundary

# The placement step places unfixed pins a second time, and at the 1434.24 x 1125.6 um outline it
# could not fit a 64-pin group into the region. The pins are fixed where they are placed here.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      $bpin setPlacementStatus FIRM
    }
  }
}
