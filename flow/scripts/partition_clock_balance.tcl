# the partitions' clock entry, balanced on the mean latency of their registers
#
# The tree builder times a partition's core_clk pin by the latest register inside it, the view's
# max_clock_tree_path, so the partitions' registers run early as a whole: in run t28 they averaged
# 0.34 ns before the top's registers at the slow corner and 0.14 ns at the fast one (flat clock
# arrivals), and the flat skew was 0.802 ns against 0.7. Each partition's pin gets a chain of clock
# buffers beside its leaf buffer until the pin's arrival plus the middle of the view's shortest and
# longest internal latency comes within half a buffer's delay of the mean arrival at the top's
# registers. Buffers follow both corners as the tree does, where a delay cell would not.
#
# Arrivals are the late ones, which with both corners loaded are the slow corner's, as are the
# view's latencies read here. Environment: PARTITION_VIEWS (the views' folder),
# PARTITION_CLOCK_BUFFER (the chain's cell), PARTITION_CLOCK_CHAIN (most buffers for a pin).
source $::env(LAYOUT_HOOKS)
end_signoff_aim
estimate_parasitics -placement

# the view's internal latency of core_clk, the first entry of the shortest and longest path's
# rising table
proc view_latency {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "no core_clk pin in $file"
  }
  set latency {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise[^\{]*\{\s*values\("([0-9.eE+-]+)} $text -> value]} {
      error "no ${kind}_clock_tree_path of core_clk in $file"
    }
    lappend latency $value
  }
  return $latency
}
lassign [view_latency $::env(PARTITION_VIEWS)/lzjh_partition_slow.lib] shortest longest
set internal [expr {($shortest + $longest) / 2.0}]

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

# mean arrival at the top's sequential sinks of core_clk
set partitions [get_cells -filter "ref_name == lzjh_partition" *]
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {[get_property [get_property $pin instance] ref_name] eq "lzjh_partition"} {
    continue
  }
  set sum [expr {$sum + [late_arrival $pin]}]
  incr count
}
if {!$count} {
  error "no top register on core_clk"
}
set target [expr {$sum / $count}]
puts [format "partition clock balance: top registers' mean arrival %.3f ns over %d sinks, partition's internal latency %.3f to %.3f ns" \
  $target $count $shortest $longest]

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)]
if {$master eq "NULL"} {
  error "no cell $::env(PARTITION_CLOCK_BUFFER)"
}
foreach partition $partitions {
  set name [get_full_name $partition]
  set iterm [[$block findInst $name] findITerm core_clk]
  set sta_pin [get_pins $name/core_clk]
  set added 0
  set step 0.0
  set first [late_arrival $sta_pin]
  while {1} {
    set arrival [late_arrival $sta_pin]
    set short [expr {$target - $arrival - $internal}]
    if {$short < 0.5 * $step || $short <= 0 || $added >= $::env(PARTITION_CLOCK_CHAIN)} {
      break
    }
    # the chain's next buffer goes between the net and the pin, where the net's driver stands
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "no driver of the clock net of $name"
    }
    set buffer_name "clkbuf_partition_[string map {u_partition {}} $name]_$added"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set chain_net [odb::dbNet_create $block "${buffer_name}_net"]
    $chain_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $chain_net
    [$buffer findITerm X] connect $chain_net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set step [expr {[late_arrival $sta_pin] - $arrival}]
    incr added
  }
  puts [format "partition clock balance: %s pin %.3f -> %.3f ns with %d buffers, %.3f ns short of the mean" \
    $name $first $arrival $added $short]
}
