# scan chains, stitched by location after global placement
#
# The scan flops are ordered in a serpentine over bands of 50 um and cut into as many chains as
# there are scan_in ports. A partition chain runs from scan_in to the scan_out of the same index.
# At the top, where each scan_in feeds a partition chain, the top's own flops are put between the
# port and the partition. No chain ends on a synchronizer's first stage.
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

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[string match {*.stage\[0\]*} [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }
  set input_name [lindex $inputs $chain]
  set input_net [[$block findBTerm $input_name] getNet]

  # the partition chains that the port fed
  set partition_pins {}
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend partition_pins $iterm
    }
  }

  set previous $input_net
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  if {[llength $partition_pins]} {
    foreach iterm $partition_pins {
      $iterm disconnect
      $iterm connect $previous
    }
  } else {
    set output_bterm [$block findBTerm [string map {scan_in scan_out} $input_name]]
    set tied [$output_bterm getNet]
    $output_bterm disconnect
    $output_bterm connect $previous
    if {[loads $tied] == 0} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan chain $chain: [llength $members] flops from $input_name"
}
