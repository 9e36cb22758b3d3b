# top before global routing: the ingress port wires, diodes at the partitions' inputs, the scan
# input wires, then the routing layers with the forwarded clock
source $::env(FLOW_SCRIPTS)/ingress_wires.tcl
source $::env(FLOW_SCRIPTS)/partition_diodes.tcl
source $::env(FLOW_SCRIPTS)/scan_wires.tcl
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/forwarded_clock.tcl
