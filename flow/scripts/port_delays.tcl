# delay cells on the register port's inputs
#
# Shift mode clocks the register port from core_clk, whose tree reaches the port's registers later
# than the forwarded clock does in functional mode, and the stages repair functional mode alone.
# One delay cell on each input holds shift-mode hold and the reset's removal there (run t18:
# -0.041 ns at s_axil_bready, -0.012 ns at s_axil_aresetn), where functional setup had 6.37 ns to
# spare. The cells are kept from later repairs.
set delayed 0
foreach port [get_ports $::env(DELAYED_INPUTS)] {
  set net [get_nets -of_objects $port]
  if {$net eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  set name [get_full_name $port]
  set cell [insert_buffer -buffer_cell $::env(PORT_DELAY_CELL) -net [get_full_name $net] \
    -buffer_name port_delay -net_name port_delay]
  set_dont_touch [get_cells [get_full_name $cell]]
  incr delayed
}
puts "port delays: $delayed inputs"
