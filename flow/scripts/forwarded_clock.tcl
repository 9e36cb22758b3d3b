# forwarded clock on Metal4 and Metal5
#
# The net from the port buffer to the s_axil_aclk port drives no flop, clock gate or SRAM, so it is
# a clock trunk. Only the top forwards a clock, so the net is added here and not in the trunk search
# that both levels share.
source $::env(LAYOUT_HOOKS)
set forwarded [[[ord::get_db_block] findBTerm s_axil_aclk] getNet]
route_on_layers [$forwarded getName] Metal4-Metal5
lappend ::clock_trunk_nets [$forwarded getName]
puts "forwarded clock [$forwarded getName] on Metal4 and Metal5"
