# the layout tool's own commands, under the names that the flow's scripts call

# timing, repairs and reports read the design as sign-off does: "tables" for sign-off by the
# cells' tables on routed wires, as the project's sign-off reads slack, else the factor on late data;
# with "tables", late data may be read slower by a factor as well
proc aim_at_signoff {reading {late 1}} {
  if {$reading eq "tables"} {
    set_signoff_aim -plain -share $late
  } else {
    set_signoff_aim -share $reading
  }
}

# ends that reading, for reports and views that sign-off reads without its margins
proc end_signoff_aim {} {
  set_signoff_aim -off
}

# rounds of extraction, repair of setup, hold and limits, and routing of the changed nets; "last"
# adds the rounds for faster layers, closing misses and clocks, and keeps rounds of any gain
proc repair_extracted {rules setup_margin hold_margin {rounds normal}} {
  set more [expr {$rounds eq "last" ? {-more_rounds -all_gains} : {}}]
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin {*}$more
}

# a net that the router keeps on the given layers, such as "Metal4-Metal5"
proc route_on_layers {net_name layers} {
  set_net_routing -layers $layers [get_nets $net_name]
}

# buffers the nets of ports held by case analysis, such as scan_en and test_mode, which the other
# repairs leave with all their loads
proc buffer_held_ports {} {
  repair_design -case_ports
}

# the last rounds may go on past the point where area stops paying, for the few ends still short
proc repair_last_ends {} {
  set_opt_config -close_reachable 1 -area_per_period 20
}
