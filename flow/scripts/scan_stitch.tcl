# scan chains, stitched by location after global placement
#
# The scan flops are ordered in a serpentine over bands of 50 um and cut into as many chains as
# there are scan_in ports. A partition chain runs from scan_in to the scan_out of the same index.
# At the top, where each scan_in feeds a partition chain, the top's own flops are put between the
# partition's scan_out and the port. The partitions' scan inputs then keep the nets that synthesis
# gave them, so that the netlist stays equal to the synthesized one at every macro input (run t18
# put the top's flops first, and the proof found the partitions' scan inputs changed). No chain
# ends on a synchronizer's first stage. Where a chain passes from one clock to another, a lockup
# latch, open while the launching clock is low, holds the bit for half a period.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(50.0 * $dbu)}]
set die_width [[$block getDieArea] dx]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? $die_width - $x : $x}]
  lappend flops [list [expr {wide($row) * 100000000 + $along}] $inst]
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]

set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend inputs [$bterm getName]
  }
}
set inputs [lsort -dictionary $inputs]
set chains [llength $inputs]
set length [expr {([llength $flops] + $chains - 1) / $chains}]

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $q connect $net
  }
  return $net
}

# the net behind a port's buffer; a port that placement left unbuffered gets one
proc buffered_input {net location} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return [port_buffer $net $location]
}

proc port_buffer {net location} {
  set block [ord::get_db_block]
  set name "scan_port_buffer_$::port_buffers"
  incr ::port_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_x"]
  # the net's loads, such as the partitions' scan inputs at the top, move behind the buffer
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}
set ::port_buffers 0

# the output net of a buffer or an inverter, NULL for any other cell
proc repeater_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match {sg13g2_buf_*} $name]} {
    return [[$inst findITerm X] getNet]
  }
  if {[string match {sg13g2_inv_*} $name]} {
    return [[$inst findITerm Y] getNet]
  }
  return NULL
}

# repeaters left without loads, last first, and their output nets
proc remove_unloaded {cells} {
  foreach inst $cells {
    set output [repeater_output $inst]
    if {$output ne "NULL" && [loads $output] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# clock of a register: the clock port behind buffers and gates, or the divided clock
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      return unknown
    }
    if {[string match *u_clock_mux.* [$driver getName]]} {
      return axil_clk
    }
    set input [expr {[[$driver getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return unknown
}

# the hook runs inside a proc, so the latch procedure's state is global
set ::lockup_latch [[ord::get_db] findMaster sg13g2_dllrq_1]
set ::lockup_tie [[ord::get_db] findMaster sg13g2_tiehi]
set ::lockups 0

proc lockup {data clock_net location} {
  set block [ord::get_db_block]
  set name "scan_lockup_$::lockups"
  incr ::lockups
  set latch [odb::dbInst_create $block $::lockup_latch $name]
  set tie [odb::dbInst_create $block $::lockup_tie "${name}_tie"]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

# A lockup latch never follows a synchronizer's first stage, which may feed its own second stage
# alone (run t21 failed the crossing check so). Where the next flop runs on another clock, the
# second stage is moved up behind the first.
set by_name {}
foreach inst $flops {
  dict set by_name [$inst getName] $inst
}
set ordered {}
set placed {}
set moved {}
for {set index 0} {$index < [llength $flops]} {incr index} {
  set inst [lindex $flops $index]
  set name [$inst getName]
  if {[dict exists $moved $name]} {
    continue
  }
  lappend ordered $inst
  dict set placed $name 1
  set second [string map {{stage\[0\]} {stage\[1\]} {stage[0]} {stage[1]}} $name]
  set next [lindex $flops [expr {$index + 1}]]
  if {$second ne $name && [dict exists $by_name $second] && ![dict exists $placed $second] && $next ne "" &&
      [$next getName] ne $second &&
      [clock_domain $next] ne [clock_domain $inst]} {
    lappend ordered [dict get $by_name $second]
    dict set moved $second 1
  }
}
set flops $ordered

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[string match {*.stage\[0\]*} [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }
  set input_name [lindex $inputs $chain]
  set port [$block findBTerm $input_name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $input_name]
  }
  set input_net [$port getNet]

  # the partition chains that the port feeds, behind the buffers that placement's repair put on
  # the way
  set partition_pins {}
  set fanout [list $input_net]
  while {[llength $fanout]} {
    set net [lindex $fanout 0]
    set fanout [lrange $fanout 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend partition_pins $iterm
      } elseif {[repeater_output $inst] ne "NULL"} {
        lappend fanout [repeater_output $inst]
      }
    }
  }

  set output_bterm [$block findBTerm [string map {scan_in scan_out} $input_name]]
  set tied [$output_bterm getNet]
  if {[llength $partition_pins]} {
    # the partition's scan_out ahead of the port, behind repair buffers
    set path_cells {}
    set net $tied
    set source NULL
    for {set depth 0} {$depth < 32 && $source eq "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        error "$input_name: no driver of [$output_bterm getName]"
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set source $inst
      } elseif {[repeater_output $inst] ne "NULL"} {
        lappend path_cells $inst
        set net [[$inst findITerm A] getNet]
      } else {
        error "$input_name: [$output_bterm getName] is driven by [$inst getName]"
      }
    }
    set previous $net
    set previous_clock [[$source findITerm core_clk] getNet]
    set previous_domain core_clk
  } else {
    set previous [buffered_input $input_net [[lindex $members 0] getLocation]]
    set previous_clock NULL
    set previous_domain NULL
  }

  foreach inst $members {
    if {$previous_domain ne "NULL" && $previous_domain ne [clock_domain $inst]} {
      set previous [lockup $previous $previous_clock [$inst getLocation]]
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_domain [clock_domain $inst]
  }
  set last [lindex $members end]

  $output_bterm disconnect
  $output_bterm connect [port_buffer $previous [$last getLocation]]
  if {[llength $partition_pins]} {
    remove_unloaded $path_cells
  } elseif {[loads $tied] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength $members] flops from $input_name"
}
puts "scan lockup latches: $::lockups, port buffers: $::port_buffers"
