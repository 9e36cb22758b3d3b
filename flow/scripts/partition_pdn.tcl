# partition grid: Metal1 rails, Metal4, Metal5 and TopMetal1 straps, supply pins on TopMetal1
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
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# row pieces between the north row's SRAMs
#
# The 9.6 um gap keeps a piece of each row 4.8 um long, whose rail reaches the grid only where a
# Metal4 strap happens to fall into the gap. At the 1434.24 x 1125.6 um outline none did, and hold
# buffers placed there had no supply. Pieces shorter than 10 um are removed.
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < round(10.0 * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# core grid
#
# A stack of vias from a rail straight to TopMetal1 would put its Metal5 pad on reserved tracks, so
# the rails reach TopMetal1 through Metal4 and Metal5 straps. These are 0.96 um wide and centred
# between two reserved tracks (every fourth track, 1.92 um apart on Metal4 and 1.68 um on Metal5);
# at 40.32 um per pair each takes about 7% of its layer's tracks. TopMetal1 straps of 3.2 um at
# 160.32 um per pair take about 11% of the TopMetal1 tracks, which leaves the rest to the top's
# context and register wires that cross the partition.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_symmetric_straps core Metal4 0.96 $width 40.32 19.2 2.0 1.92
add_symmetric_straps core Metal5 0.96 $height 40.32 18.48 2.0 1.68
add_symmetric_straps core TopMetal1 3.2 $width 160.32 80.16 20.0 0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
#
# Their supply pins run upright on Metal4 under the core grid's Metal5 straps.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
