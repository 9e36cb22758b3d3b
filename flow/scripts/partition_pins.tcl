# partition pins on the east edge
#
# Every pin leaves on the east edge on Metal3, between the upper south SRAM row and the north row,
# where the lane logic is. Placed R0 or MX in the west column and MY in the southeast corner, that
# edge faces the top region between the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set low [expr {int(0.33 * $height)}]
set high [expr {int(0.87 * $height)}]
set_io_pin_constraint -region right:$low-$high -pin_names [port_names {*}]
foreach bus {ing_data egr_data ctl_bind_state ctl_end_state ctx_load_data ctx_unload_data} {
  lappend groups -group_pins [port_names [list $bus*]]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks {*}$groups
