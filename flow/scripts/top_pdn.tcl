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

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_symmetric_straps core Metal4 0.96 $side 40.32 19.2 2.0 1.92

# Metal5 straps
#
# The pitch divides the distance between the west arm's two channels, so that each channel holds a
# VDD and a VSS strap, 4.5 and 10.5 tracks of four above its lower edge (7.56 um from each
# partition). The partitions' supply straps reach them there.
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
set units [expr {round(([lindex $channels 1] - [lindex $channels 0]) / 1.68)}]
set metal5_pitch ""
foreach periods {13 14 15 16 17 18 19 20 21 22 23 24 25 26} {
  if {$units % $periods == 0} {
    set metal5_pitch [expr {1.68 * $units / $periods}]
  }
}
if {$metal5_pitch eq ""} {
  error "no Metal5 pitch between 40 and 80 um divides the channel distance"
}
set metal5_offset [expr {fmod([lindex $channels 0] + 4.5 * 1.68, $metal5_pitch)}]
add_pdn_stripe -grid core -layer Metal5 -width 0.96 -pitch $metal5_pitch -spacing [expr {6 * 1.68 - 0.96}] \
  -offset $metal5_offset
add_symmetric_straps core TopMetal1 3.2 $side 160.32 80.16 20.0 0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
