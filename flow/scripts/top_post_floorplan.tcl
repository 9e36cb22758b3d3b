# top after the floorplan: scan flops, then the ingress registers' regions
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/ingress_regions.tcl
