source /opt/signoff/sdc.tcl

# core_clk
# In shift mode the clock mux passes core_clk to the register file too, so every flop shifts on it.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# s_axil_aclk
# The register clock leaves on its port in shift mode too, now from core_clk. As a clock it gets no
# output delay: timed as data, its hold against core_clk's mean arrival rested on the tree's
# spread alone (-0.010 ns in run t19).
create_generated_clock -name s_axil_aclk -source [get_pins u_clock_mux.u_cell/X] -combinational \
  -master_clock core_clk [get_ports s_axil_aclk]

# test inputs
# Shift mode selects core_clk for the register file, opens the clock gates, bypasses the reset
# synchronizers and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# every port
set outside [at_mean_arrival core_clk]
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set outputs [delete_from_list [all_outputs] [get_ports s_axil_aclk]]
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
