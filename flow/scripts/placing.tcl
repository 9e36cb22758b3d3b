# rules of every step that places and legalizes cells
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/slot_groups.tcl
