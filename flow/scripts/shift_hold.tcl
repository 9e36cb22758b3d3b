# shift-mode hold on the routed design
#
# The stages time functional mode. Shift mode clocks the register port from core_clk and passes the
# raw resets, so its hold and removal checks at the ports differ; a last round of routed repair
# reads the shift constraints in place of the functional ones and mends them. The routing step
# writes no constraints after it; the next stage reads the functional ones again.
proc repair_shift_hold {} {
  set ::clock_tree_built 1
  read_sdc -mode shift $::env(ROOT)/constraints/$::env(DESIGN_NAME)/shift.sdc
  set_propagated_clock [all_clocks]
  repair_extracted $::env(RCX_RULES) 0 $::env(ROUTED_HOLD_MARGIN)
}
