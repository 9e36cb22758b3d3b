# detailed routing: reserved tracks closed, clock trunks on their layers, padding for antenna diodes
source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl
source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
source $::env(FLOW_SCRIPTS)/padding.tcl
