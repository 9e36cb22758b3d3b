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
add_symmetric_straps core Metal5 0.96 $side 40.32 18.48 2.0 1.68
add_symmetric_straps core TopMetal1 3.2 $side 160.32 80.16 20.0 0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
