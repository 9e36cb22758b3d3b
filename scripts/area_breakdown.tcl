# Standard-cell area that a level gains between two stages, by the kind of repair that added it.
# Read on the earlier database with LIST, the script writes the list of its instances. Read on
# the later one with FROM_LIST, it compares the two and writes the table to RESULT. Area is
# counted as the utilization check counts it: cells of LEF class CORE, over the level's region.
# Environment: STAGE_DB, and LIST, or LEVEL, PARTITION, FROM_DB, FROM_LIST, RESULT.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# instances of the database read
set masters {}
set classes {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  dict set masters $name [$master getName]
  dict set classes $name [$master getType]
  dict set areas $name [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
}

if {[info exists ::env(LIST)]} {
  set list [open $::env(LIST) w]
  dict for {name master} $masters {
    puts $list [join [list $name $master [dict get $classes $name] [dict get $areas $name]] \t]
  }
  close $list
  puts "[dict size $masters] instances written to $::env(LIST)"
  exit
}

# instances of the earlier database
set earlier_masters {}
set earlier_classes {}
set earlier_areas {}
set list [open $::env(FROM_LIST)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] name master class area
  dict set earlier_masters $name $master
  dict set earlier_classes $name $class
  dict set earlier_areas $name $area
}
close $list

# region, SRAMs and partitions, as the utilization check counts them
set die [$block getDieArea]
set region [expr {double([$die dx]) * [$die dy] / $um2}]
set sram_area 0.0
set srams 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $um2}]
  if {[$master getName] eq $::env(PARTITION)} {
    set region [expr {$region - $area}]
    incr partitions
  } else {
    set sram_area [expr {$sram_area + $area}]
    incr srams
  }
}
if {$partitions} {
  set half [expr {[$die dx] / 2}]
  set region [expr {$region - double($half) * $half / $um2}]
}

# kinds by the names that the layout tool and the flow's own scripts give
#
# The first pattern that matches a name gives its kind. Names that none matches are the
# synthesized cells and any cell that a step made under a name not listed here.
set kinds {
  hold       {hold buffers}                   {^hold[0-9]+$}
  design     {slew and capacitance buffers}   {^(load_slew|max_cap|max_length|fanout|wire)[0-9]+$}
  timing     {timing buffers}                 {^(rebuffer|split)[0-9]+$}
  remap      {logic rebuilt by timing repair} {^remap[0-9]+$}
  clock      {clock tree}                     {^clk(buf|inv|load)_}
  ports      {port buffers}                   {^(input|output)[0-9]+$|^scan_port_buffer_}
  scan       {scan lockup latches}            {^scan_lockup_}
  antenna    {antenna diodes}                 {^(ANTENNA|partition_diode)_}
}
proc kind_of {name} {
  foreach {kind label pattern} $::kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return other
}

# added, removed and resized instances
#
# Only class CORE counts toward utilization, so fill, tap and antenna cells stay out of the
# total. The antenna diodes are compared too, and shown apart below it.
set compared {CORE CORE_ANTENNACELL}
foreach kind [concat [lmap {kind label pattern} $kinds { set kind }] other resize] {
  dict set added $kind 0
  dict set added_area $kind 0.0
  dict set removed $kind 0
  dict set removed_area $kind 0.0
}
set examples {}
set resized_up 0
set resized_down 0
dict for {name class} $classes {
  if {$class ni $compared} {
    continue
  }
  set area [dict get $areas $name]
  if {![dict exists $earlier_masters $name]} {
    set kind [kind_of $name]
    dict incr added $kind
    dict set added_area $kind [expr {[dict get $added_area $kind] + $area}]
    if {$kind eq "other" && [llength $examples] < 5} {
      lappend examples $name
    }
  } elseif {[dict get $earlier_masters $name] ne [dict get $masters $name]} {
    set delta [expr {$area - [dict get $earlier_areas $name]}]
    dict set added_area resize [expr {[dict get $added_area resize] + $delta}]
    if {$delta >= 0} {
      incr resized_up
    } else {
      incr resized_down
    }
  }
}
dict for {name class} $earlier_classes {
  if {$class in $compared && ![dict exists $masters $name]} {
    set kind [kind_of $name]
    dict incr removed $kind
    dict set removed_area $kind [expr {[dict get $removed_area $kind] + [dict get $earlier_areas $name]}]
  }
}

# totals of each database
proc class_area {classes areas class} {
  set count 0
  set total 0.0
  dict for {name type} $classes {
    if {$type eq $class} {
      incr count
      set total [expr {$total + [dict get $areas $name]}]
    }
  }
  return [list $count $total]
}
lassign [class_area $earlier_classes $earlier_areas CORE] earlier_cells earlier_area
lassign [class_area $classes $areas CORE] later_cells later_area
set fill 0
dict for {name class} $classes {
  if {$class ni $compared && $class ne "BLOCK"} {
    incr fill
  }
}

# table
proc percent {area} {
  return [expr {100.0 * $area / $::region}]
}
set result [open $::env(RESULT) w]
set from [file tail $::env(FROM_DB)]
set to [file tail $::env(STAGE_DB)]
puts $result "standard-cell area of $::env(LEVEL) from $from to $to"
puts $result [format "region %.0f um2; %d SRAMs %.0f um2 (%.2f%%)" $region $srams $sram_area [percent $sram_area]]
puts $result [format "%-32s %8s %12s %8s %12s" "" cells um2 "%" utilization]
foreach {stage cells area} [list $from $earlier_cells $earlier_area $to $later_cells $later_area] {
  puts $result [format "%-32s %8d %12.0f %8.2f %11.2f%%" "standard cells in $stage" $cells $area [percent $area] [percent [expr {$area + $sram_area}]]]
}
puts $result ""
puts $result [format "%-32s %8s %12s %8s %12s %12s %8s" kind added um2 removed um2 "net um2" "%"]
set total 0.0
foreach {kind label pattern} [concat $kinds [list other unclassified {}]] {
  if {$kind eq "antenna"} {
    continue
  }
  set net [expr {[dict get $added_area $kind] - [dict get $removed_area $kind]}]
  set total [expr {$total + $net}]
  puts $result [format "%-32s %8d %12.0f %8d %12.0f %12.0f %8.2f" $label [dict get $added $kind] [dict get $added_area $kind] \
    [dict get $removed $kind] [dict get $removed_area $kind] $net [percent $net]]
}
set delta [dict get $added_area resize]
set total [expr {$total + $delta}]
puts $result [format "%-32s %8s %12s %8s %12s %12.0f %8.2f" "resizing ($resized_up up, $resized_down down)" "" "" "" "" $delta [percent $delta]]
puts $result [format "%-32s %8s %12s %8s %12s %12.0f %8.2f" total "" "" "" "" $total [percent $total]]
if {abs($total - ($later_area - $earlier_area)) > 1.0} {
  error [format "the kinds add up to %.0f um2, the two stages differ by %.0f um2" $total [expr {$later_area - $earlier_area}]]
}
set net [expr {[dict get $added_area antenna] - [dict get $removed_area antenna]}]
puts $result [format "%-32s %8d %12.0f %8d %12.0f %12.0f %8.2f" "antenna diodes, not in the total" [dict get $added antenna] \
  [dict get $added_area antenna] [dict get $removed antenna] [dict get $removed_area antenna] $net [percent $net]]
puts $result "fill and tap cells, not in the total: $fill"
puts $result ""
# hold buffers by the class of the endpoints they delay
#
# Each hold buffer is followed forward through combinational cells to the timing endpoints it
# delays, and counted in the class of those endpoints: a scan flop's scan input or a partition's scan inputs (shift paths), an
# SRAM pin, a partition's other inputs, an output port, a clock gate's enable, or any other
# register or logic input (functional paths). A buffer whose pins fall in several classes is
# counted as mixed.
proc endpoint_classes {net} {
  set classes {}
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    if {[llength [$current getBTerms]]} {
      dict set classes ports 1
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getType] eq "BLOCK"} {
        if {[$master getName] eq $::env(PARTITION)} {
          dict set classes [expr {[string match scan_in* $pin] ? "scan" : "partition"}] 1
        } else {
          dict set classes sram 1
        }
      } elseif {![$master isSequential]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend nets $next
          }
        }
      } elseif {$pin eq "SCD"} {
        dict set classes scan 1
      } elseif {[string match *gcp* [$master getName]]} {
        dict set classes gate 1
      } else {
        dict set classes functional 1
      }
    }
  }
  return [dict keys $classes]
}
set endpoint_labels {
  scan       {scan shift paths}
  sram       {SRAM inputs}
  partition  {partition inputs}
  ports      {output ports}
  gate       {clock gate enables}
  functional {functional paths}
  mixed      {mixed}
  none       {no endpoint}
}
foreach {class label} $endpoint_labels {
  dict set hold_count $class 0
  dict set hold_area $class 0.0
  dict set hold_pins $class {}
}
dict for {name class} $classes {
  if {$class ne "CORE" || [dict exists $earlier_masters $name] || [kind_of $name] ne "hold"} {
    continue
  }
  set inst [$block findInst $name]
  set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
  set found [expr {[$output getNet] eq "NULL" ? {} : [endpoint_classes [$output getNet]]}]
  set endpoint [expr {[llength $found] == 0 ? "none" : [llength $found] > 1 ? "mixed" : [lindex $found 0]}]
  dict incr hold_count $endpoint
  dict set hold_area $endpoint [expr {[dict get $hold_area $endpoint] + [dict get $areas $name]}]
}
puts $result "hold buffers added, by the class of the endpoints they delay"
puts $result [format "%-32s %8s %12s %8s" class buffers um2 "%"]
foreach {class label} $endpoint_labels {
  puts $result [format "%-32s %8d %12.0f %8.2f" $label [dict get $hold_count $class] [dict get $hold_area $class] \
    [percent [dict get $hold_area $class]]]
}
puts $result ""
puts $result "names of each kind:"
foreach {kind label pattern} $kinds {
  puts $result [format "  %-30s %s" $label $pattern]
}
puts $result "  unclassified added, for example: [expr {[llength $examples] ? [join $examples {, }] : "none"}]"
close $result
