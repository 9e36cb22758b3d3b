# top grid after generation: the partitions' supply joined, the reserved Metal4 lines cleared
source $::env(FLOW_SCRIPTS)/partition_supply.tcl
source $::env(FLOW_SCRIPTS)/reserved_supply.tcl

# supply pins on TopMetal1 alone
#
# The grid also makes pins where its Metal1 rails and Metal5 straps meet the die's edge, two of them
# on reserved Metal5 lines (run t17). The block's supply enters on TopMetal1.
#
# The partitions' straps are the top's pins too, covered by a strap of the top's own, so that the
# chip's TopMetal2 feeds the partitions there. Fed through the top region's straps and the stubs
# alone, the partitions dropped 2.33% (run t18).
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set covered($name) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzjh_partition"} {
      continue
    }
    foreach strap [partition_supply_boxes $inst $name $top_metal] {
      odb::dbSBox_create $swire $top_metal {*}$strap STRIPE
      lappend covered($name) $strap
    }
  }
}
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  set kept $covered($name)
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $kept]} {
    error "$name has no TopMetal1 pin"
  }
  set bpin [odb::dbBPin_create $port]
  foreach box $kept {
    odb::dbBox_create $bpin $top_metal {*}$box
  }
  $bpin setPlacementStatus FIRM
}
