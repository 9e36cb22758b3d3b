# top before global routing: diodes at the partitions' inputs, then the routing layers
source $::env(FLOW_SCRIPTS)/partition_diodes.tcl
source $::env(FLOW_SCRIPTS)/route_layers.tcl
