# timing repair on extracted parasitics after detailed routing
#
# The repairs before routing work on estimated wires, which read the SRAM paths and the long
# link wires too short. Each round here extracts, repairs setup, hold and limits, and routes the
# changed nets again.
source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
source $::env(FLOW_SCRIPTS)/padding.tcl
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
