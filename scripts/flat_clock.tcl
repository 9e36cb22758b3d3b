# Clock arrival at every sink of the whole hierarchy at one corner: the clock pins of flops and
# SRAMs, and the clock inputs of clock gates. Insertion delay is the largest arrival of a clock,
# skew the largest minus the smallest over all its sinks in every level.
# Environment: as flat_design.tcl, and CORNER, DATA (the stage read at each level), RESULT.
source [file join [file dirname [info script]] flat_design.tcl]
puts "flat clock arrivals at the $::env(CORNER) corner, [llength $partitions] partitions, $::env(DATA)"

# sinks and their kinds
set sinks {}
set kinds {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  lappend sinks $pin
  lappend kinds [expr {[get_property [get_property [get_property $pin instance] liberty_cell] is_memory] ? "SRAM" : "register"}]
}
foreach gate_cell [get_lib_cells -filter "is_clock_gate == 1" */*] {
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name == [get_name $gate_cell]" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"] {
      lappend sinks $pin
      lappend kinds "clock gate"
    }
  }
}

# arrivals
#
# Each arrival is taken midway between the early and the late one, so that the 5% derates
# cancel, as sign-off takes clock latency. A sink's clock is the one that reaches it in
# functional mode; generated clocks include the latency to their source.
set arrivals {}
set unclocked 0
foreach pin $sinks kind $kinds {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  set rise [get_property $pin arrival_max_rise]
  set edge [expr {[string is double -strict $rise] && abs($rise) < 1e30 ? "rise" : "fall"}]
  set arrival [expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2.0}]
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin] $kind]
  }
}
puts "[llength $sinks] sinks, $unclocked reached by no clock"

# figures per clock, and the spread in each level and of each kind of sink
set result [open $::env(RESULT) w]
dict for {clock list} $arrivals {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d sinks, arrival %.3f to %.3f ns, skew %.3f ns" $clock [llength $sorted] $earliest $latest $skew]
  foreach item [lrange $sorted 0 4] {
    puts [format "  early %.3f ns at %s (%s)" {*}$item]
  }
  foreach item [lreverse [lrange $sorted end-4 end]] {
    puts [format "  late %.3f ns at %s (%s)" {*}$item]
  }
  set by_level {}
  set by_kind {}
  foreach item $sorted {
    lassign $item arrival pin kind
    dict lappend by_level [level $pin] $arrival
    dict lappend by_kind $kind $arrival
  }
  foreach groups [list $by_level $by_kind] {
    foreach name [lsort [dict keys $groups]] {
      set times [dict get $groups $name]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "  %-14s %6d sinks, %.3f to %.3f ns, mean %.3f ns" $name [llength $times] [lindex $times 0] [lindex $times end] $mean]
    }
  }
  puts $result [format "timing.flat.insertion %.3f %s at the %s corner: largest arrival %.3f ns at %s (%s)" \
    $latest $clock $::env(CORNER) $latest $latest_pin $::env(DATA)]
  puts $result [format "timing.flat.skew %.3f %s at the %s corner: %.3f ns over %d sinks, from %s (%.3f ns) to %s (%.3f ns) (%s)" \
    $skew $clock $::env(CORNER) $skew [llength $sorted] $earliest_pin $earliest $latest_pin $latest $::env(DATA)]
}
close $result
