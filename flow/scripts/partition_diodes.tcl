# antenna diodes at the partitions' inputs
#
# The partition's abstract states its input pins' gate area, which the top's router does not
# repair against, since the gates lie inside the block. Each input that a net reaches gets a
# diode beside its pin before global routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lzjh_partition"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # just outside the partition's edge that holds the pin
    if {$x >= [$box xMax] - 1000} {
      set x [expr {[$box xMax] + 2000}]
    } elseif {$x <= [$box xMin] + 1000} {
      set x [expr {[$box xMin] - 4000}]
    }
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr diodes
  }
}
global_connect
source $::env(FLOW_SCRIPTS)/placing.tcl
detailed_placement
puts "partition input diodes: $diodes"
