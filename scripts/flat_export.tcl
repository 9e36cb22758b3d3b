# Netlist and estimated parasitics of a level before routing, placed or with its clock tree.
# Environment: STAGE_DB, STAGE_SDC, LIBS, PLATFORM_DIR, NETLIST, SPEF.
read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
foreach library $::env(LIBS) {
  read_liberty $library
}

# Clock nets are estimated only when propagated.
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
