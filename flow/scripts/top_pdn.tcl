# top grid: the partition's pattern over the top region, supply pins on TopMetal1
#
# The top region gets the same Metal1 rails and Metal4, Metal5 and TopMetal1 straps as the
# partition, counted from the top's origin, so they too keep off the reserved tracks. The cipher
# keep-out's obstructions and the partitions' outlines bound them.
source $::env(FLOW_SCRIPTS)/grid_pattern.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] dx] / double($dbu)}]

# rows under the placement blockages
#
# A row piece that holds no cell still gets a rail, and in the 28.8 um gap between the descriptor
# table and the input counter the rails' via stacks met a Metal4 strap too short to reach Metal5
# (S = 3427.2 um). Row pieces that lie wholly under a hard placement blockage are removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && \
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_symmetric_straps core Metal4 0.96 $side 40.32 19.2 2.0 1.92

# Metal5 straps
#
# Each channel of the west arm holds a VDD and a VSS strap, 4.5 and 10.5 tracks of four above its
# lower edge (7.56 um from each partition), which the partitions' supply straps reach. The regular
# pitch runs from the lower channel's pair, and the upper channel gets a pair of its own, because
# no pitch near 60 um divides the distance between the channels at every outline (677 x 1.68 um at
# S = 3386.88 um). The pitch is the one nearest 60.48 um whose straps keep six tracks of four from
# the upper pair.
set channels {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lzjh_partition"} {
    lappend partitions [$inst getBBox]
  }
}
foreach upper $partitions {
  foreach lower $partitions {
    if {[$lower yMax] < [$upper yMin] && [$lower xMin] < [$upper xMax] && [$lower xMax] > [$upper xMin]} {
      lappend channels [expr {[$lower yMax] / double($dbu)}]
    }
  }
}
set channels [lsort -real -unique $channels]
if {[llength $channels] != 2} {
  error "expected two channels in the west arm, found [llength $channels]"
}
lassign $channels lower_channel upper_channel
set units [expr {round(($upper_channel - $lower_channel) / 1.68)}]
set metal5_units ""
foreach periods {36 35 37 34 38 33 39 32 40 31 41 30 42 29 43 28 44 27 45 26 46 25 47 24} {
  set rest [expr {$units % $periods}]
  if {$rest == 0 || ($rest >= 12 && $periods - $rest >= 12)} {
    set metal5_units $periods
    break
  }
}
if {$metal5_units eq ""} {
  error "no Metal5 pitch between 40 and 80 um clears the upper channel's straps"
}
set metal5_pitch [expr {1.68 * $metal5_units}]
set metal5_spacing [expr {6 * 1.68 - 0.96}]
add_pdn_stripe -grid core -layer Metal5 -width 0.96 -pitch $metal5_pitch -spacing $metal5_spacing \
  -offset [expr {fmod($lower_channel + 4.5 * 1.68, $metal5_pitch)}]
if {$units % $metal5_units} {
  add_pdn_stripe -grid core -layer Metal5 -width 0.96 -pitch $metal5_pitch -spacing $metal5_spacing \
    -offset [expr {$upper_channel + 4.5 * 1.68}] -number_of_straps 1
}
puts "Metal5 pitch $metal5_pitch um from the lower channel, upper channel pair at [expr {$upper_channel + 4.5 * 1.68}] um"

# TopMetal1 straps
#
# The top's straps keep the partition's pitch, so that they stand at a fixed distance from the
# partitions' straps and from the stubs that carry those across the channels. A strap must clear a
# partition's east or west edge by 10 um, or it gets no vias to the Metal5 straps beside it, and
# must not come within 2 um of a partition strap of the other net, or of one of its own net that
# it does not cover exactly. The pair spacing moves from 80.16 um in steps of 1.68 um until both
# hold (58.32 um at S = 3427.2 um).
set edges {}
set partition_straps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "lzjh_partition"} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    if {$x > 0 && $x < [[$block getDieArea] xMax]} {
      lappend edges [expr {$x / double($dbu)}]
    }
  }
  foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
        if {[$inst getOrient] in {MY R180}} {
          set centre [expr {[$master getWidth] - $centre}]
        }
        lappend partition_straps [expr {([$box xMin] + $centre) / double($dbu)}] $net
      }
    }
  }
}
set top_spacing ""
foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10 -11 11 -12 12 -13 13 -14 14 -15 15 -16 16} {
  set spacing [expr {80.16 + 1.68 * $step}]
  lassign [symmetric_straps $side 160.32 $spacing 20.0 0] pairs first
  set clear 1
  for {set pair 0} {$pair < $pairs && $clear} {incr pair} {
    foreach {centre net} [list [expr {$first + $pair * 160.32}] VDD [expr {$first + $pair * 160.32 + $spacing}] VSS] {
      foreach edge $edges {
        if {abs($centre - $edge) < 1.6 + 10.0} {
          set clear 0
        }
      }
      foreach {strap strap_net} $partition_straps {
        set distance [expr {abs($centre - $strap)}]
        if {$distance < 3.2 + 2.0 && ($net ne $strap_net || $distance > 0.005)} {
          set clear 0
        }
      }
    }
  }
  if {$clear} {
    set top_spacing $spacing
    break
  }
}
if {$top_spacing eq ""} {
  error "no TopMetal1 pair spacing clears the partitions' edges and straps"
}
puts "TopMetal1 pair spacing $top_spacing um"
add_symmetric_straps core TopMetal1 3.2 $side 160.32 $top_spacing 20.0 0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
