# ingress port wires
#
# The lowest channel keeps cells only at its west end, so the repeaters that repair puts on a port
# wire land at either end of the channel, and the wire crossed it up to five times (run t13b: 6 mm
# of wire, 4.2 ns from in_channel[2] to its register). Each port's input buffer drives its pin
# register across the channel alone, as a strong buffer, and later repairs leave the wire be.
#
# The pin registers are among the last leaves of the tree, so an input's hold at the fast corner
# rests on the port budget alone: +0.018 ns at in_data[20] in shift mode (run t23), -0.041 ns at
# in_data[8] in flat timing (run t26). A delay cell ahead of each strong buffer gives every input
# about 0.24 ns there, where setup has about 5 ns to spare.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

proc repeater_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_dlygate*} $name]} {
    return [[$inst findITerm X] getNet]
  }
  if {[string match {sg13g2_inv_*} $name]} {
    return [[$inst findITerm Y] getNet]
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set wires 0
set removed 0
foreach port [$block getBTerms] {
  if {![string match {in_*} [$port getName]] || [$port getIoType] ne "INPUT"} {
    continue
  }

  # the repeaters between the port and its register
  set net [$port getNet]
  set chain {}
  set end NULL
  while {$end eq "NULL"} {
    set loads [signal_loads $net]
    if {[llength $loads] != 1} {
      error "the wire of [$port getName] branches at [$net getName]"
    }
    set load [lindex $loads 0]
    set next [repeater_output [$load getInst]]
    if {$next eq "NULL"} {
      set end $load
    } else {
      lappend chain [$load getInst]
      set net $next
    }
  }
  if {[[[$end getInst] getMaster] findMTerm CLK] eq "NULL"} {
    error "the wire of [$port getName] ends at [[$end getInst] getName], not at a register"
  }
  set inversions 0
  foreach inst $chain {
    if {[string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      incr inversions
    }
  }
  if {$inversions % 2} {
    error "the wire of [$port getName] inverts it on its way"
  }
  if {![llength $chain]} {
    error "the wire of [$port getName] has no buffer at the port"
  }

  # a delay cell and one strong buffer beside the pin
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $chain {
    set output [repeater_output $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  set delay_name "ingress_delay_$wires"
  set delay_cell [odb::dbInst_create $block $delay $delay_name]
  $delay_cell setLocation [expr {$pin_x + round(4.0 * $dbu)}] $pin_y
  $delay_cell setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block "${delay_name}_x"]
  [$delay_cell findITerm A] connect [$port getNet]
  [$delay_cell findITerm X] connect $delayed

  set name "ingress_wire_$wires"
  set buffer [odb::dbInst_create $block $strong $name]
  $buffer setLocation [expr {$pin_x + round(10.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set wire [odb::dbNet_create $block "${name}_x"]
  [$buffer findITerm A] connect $delayed
  [$buffer findITerm X] connect $wire
  $end connect $wire
  set_dont_touch [get_nets [list [$delayed getName] [$wire getName]]]
  set_dont_touch [get_cells [list $delay_name $name]]
  incr wires
}
puts "ingress port wires: $wires, repeaters removed: $removed"
source $::env(FLOW_SCRIPTS)/placing.tcl
detailed_placement
