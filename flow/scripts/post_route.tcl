# timing repair on extracted parasitics after detailed routing
#
# The repairs before routing work on estimated wires, which read the SRAM paths and the long
# link wires too short. Each round here extracts, repairs setup, hold and limits, and routes the
# changed nets again.
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
use_lef_via_resistance $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
source $::env(FLOW_SCRIPTS)/padding.tcl
repair_extracted $::env(RCX_RULES) $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN)

# ECO rounds on sign-off's reading
#
# The rounds above end where the aim's margins can no longer be won. Read by the cells' tables
# alone, as sign-off reads slack, the last misses are repaired with a margin, and late data are
# read ECO_LATE times slower for the wire capacitance that sign-off reads at the slow corner. These
# rounds go on where the area they add stops paying, and take the extra rounds for faster layers,
# closing misses and clocks.
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  aim_at_signoff tables $::env(ECO_LATE)
  repair_last_ends
  repair_extracted $::env(RCX_RULES) $::env(ECO_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) last
}
if {$::env(SHIFT_HOLD_REPAIR)} {
  source $::env(FLOW_SCRIPTS)/shift_hold.tcl
  repair_shift_hold
}
