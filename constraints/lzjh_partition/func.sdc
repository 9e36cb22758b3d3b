source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 6.667 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test inputs
# Functional mode holds the clock gates' test enables, the reset bypasses and the scan inputs off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# partition links
# Every link is registered at both ends, and the period is shared half and half
# between the top and the partition.
set link_budget 3.333
set link_inputs [get_ports {rst_n ing_valid ing_lane* ing_data* ing_keep* ing_last egr_credit* ctx_cmd_* ctx_load_valid ctx_load_data* ctx_unload_credit ctl_bind_*}]
set link_outputs [get_ports {ing_credit* egr_valid egr_lane* egr_data* egr_keep* egr_last ctx_load_credit ctx_unload_valid ctx_unload_data* ctx_done ctl_end_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# scan and test
# They come from the top's registers or ports like the links, with the same share of the period.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $link_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $link_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
