# partition pins, grouped at the northeast corner
#
# The lane and control links (ing_, egr_, ctl_) leave on the east edge and the context links,
# clock, reset and scan on the north edge, each within 300 um of the corner. Placed R0, MX, MY or
# R180, the corner always faces the top's inner band or inner strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set reach 300.0

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set east [port_names {ing_* egr_* ctl_*}]
set north [port_names {core_clk rst_n test_mode scan_* ctx_*}]
set_io_pin_constraint -region right:[expr {$height - $reach}]-$height -pin_names $east
set_io_pin_constraint -region top:[expr {$width - $reach}]-$width -pin_names $north

foreach bus {ing_data egr_data ctl_bind_state ctl_end_state ctx_load_data ctx_unload_data} {
  lappend groups -group_pins [port_names [list $bus*]]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks {*}$groups
