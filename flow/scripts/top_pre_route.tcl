# top before detailed routing: the steps that both levels share, then the forwarded clock
source $::env(FLOW_SCRIPTS)/pre_route.tcl
source $::env(FLOW_SCRIPTS)/forwarded_clock.tcl
