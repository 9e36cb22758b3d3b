# top grid after generation: the partitions' supply joined, the reserved Metal4 lines cleared
source $::env(FLOW_SCRIPTS)/partition_supply.tcl
source $::env(FLOW_SCRIPTS)/reserved_supply.tcl

# supply pins on TopMetal1 alone
#
# The grid also makes pins where its Metal1 rails and Metal5 straps meet the die's edge, two of them
# on reserved Metal5 lines (run t17). The block's supply enters on TopMetal1.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  set kept {}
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
