# top grid after generation: the partitions' supply joined, the reserved Metal4 lines cleared
source $::env(FLOW_SCRIPTS)/partition_supply.tcl
source $::env(FLOW_SCRIPTS)/reserved_supply.tcl
