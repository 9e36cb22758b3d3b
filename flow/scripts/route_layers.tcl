# routing layers and capacities
#
# Clock trunks, the clock nets that reach no register or macro clock pin, are kept on Metal4 and
# Metal5. The capacity cuts, by layer, come from the level's settings.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
source $::env(FLOW_SCRIPTS)/placing.tcl
