# port timing of a level at one corner, from its routed layout or from its timing view
#
# Every input is given a delay of zero and every output an output delay of zero against
# core_clk, at the views' constraints otherwise, so that the slack at each port is what the top
# reads from the view: the setup and hold requirement of an input, the latest and earliest
# clock-to-output time of an output. With VIEW set, the view is the only cell of a wrapper
# netlist; else the routed database is read with its parasitics.
foreach library $::env(LIBS) {
  read_liberty $library
}
if {[info exists ::env(VIEW)]} {
  read_liberty $::env(VIEW)
  read_verilog $::env(WRAPPER)
  link_design views_wrapper
} else {
  read_db $::env(STAGE_DB)
  source $::env(LAYOUT_HOOKS)
  end_signoff_aim
}

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(VIEW)]} {
  read_spef $::env(SPEF)
}

set clock [get_clocks core_clk]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] core_clk]
set outputs [lmap port [all_outputs] {get_full_name $port}]
foreach port $inputs {
  set_input_delay 0.0 -clock $clock [get_ports $port]
}
foreach port $outputs {
  set_output_delay 0.0 -clock $clock [get_ports $port]
}

set report [open $::env(REPORT) w]
foreach {side ports delay} [list from $inputs max from $inputs min to $outputs max to $outputs min] {
  foreach port $ports {
    set paths [find_timing_paths -$side [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      puts $report "$side $delay $port [get_property [lindex $paths 0] slack]"
    }
  }
}
close $report
