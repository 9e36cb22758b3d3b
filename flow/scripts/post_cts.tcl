# timing repair once the clock tree stands
#
# The port budgets count from the tree's mean arrival, which the constraints find only once the tree
# is built, so they are read again here and the repair that the stock step runs before them is
# skipped.
set ::clock_tree_built 1
source $::env(ROOT)/constraints/$::env(DESIGN_NAME)/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(FAR_CLOCK_SINKS)]} {
  source $::env(FLOW_SCRIPTS)/far_clock_sinks.tcl
}

# Later steps and repairs read timing as sign-off does; the setting is kept in the database.
source $::env(LAYOUT_HOOKS)
aim_at_signoff $::env(TIMING_AIM)
estimate_parasitics -placement
if {[info exists ::env(KEEP_REGISTER_PLACES)]} {
  set register_places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] || [string match clkbuf_* [$inst getName]]} {
      lappend register_places [$inst getName] [$inst getLocation]
    }
  }
}
repair_timing_helper

# registers and clock buffers back near where the tree found them
#
# The repair also moves cells off the supply rails that sag most. In run t19 it took two
# registers of one clock leaf and their leaf buffer 1000 um away from the other six, whose clock
# pins then saw 0.374 ns of slew. Cells moved further than 20 um go back, and the legalization
# below makes room for them. Putting back every moved register (6988 in run t20) displaced the
# legalization by up to 1311 um.
if {[info exists ::env(KEEP_REGISTER_PLACES)]} {
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set moved 0
  foreach {name location} $register_places {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign $location x0 y0
    if {abs($x - $x0) + abs($y - $y0) > $reach} {
      $inst setLocation $x0 $y0
      incr moved
    }
  }
  puts "registers and clock buffers put back: $moved"
}

# Functional and shift mode both hold scan_en and test_mode, so their nets get their buffer trees
# from a repair that takes ports under case analysis too. Made before the tree, it cost the
# partition's SRAM loops 0.5 ns of setup (run p6).
buffer_held_ports
if {[info exists ::env(DELAYED_INPUTS)]} {
  source $::env(FLOW_SCRIPTS)/port_delays.tcl
}
if {[info exists ::env(TRUNK_BUFFERS_OFF_STRAPS)]} {
  source $::env(FLOW_SCRIPTS)/trunk_buffers.tcl
}
source $::env(FLOW_SCRIPTS)/placing.tcl
detailed_placement
check_placement -verbose
