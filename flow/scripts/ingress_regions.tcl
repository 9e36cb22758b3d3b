# ingress registers
#
# Both register stages of the ingress port stand at the lowest channel's mouth, and the port wires
# run the channel's length to them. The channel holds about 70 horizontal tracks: with the pin
# registers in its west end, the port wires and the registers' outputs both ran along it, and
# global routing overflowed by 9903 tracks (run t10). Timing-driven placement alone pulls the
# registers further east, so they are grouped here. The groups are made after the scan flops are
# swapped in, since the swap makes new instances.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the lowest channel of the west column, between the two lowest partitions
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lzjh_partition" && [[$inst getBBox] xMin] == 0} {
    lappend boxes [$inst getBBox]
  }
}
set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $boxes]
if {[llength $boxes] != 3} {
  error "expected three partitions in the west column, found [llength $boxes]"
}
set channel_bottom [expr {[[lindex $boxes 0] yMax] / double($dbu)}]
set channel_top [expr {[[lindex $boxes 1] yMin] / double($dbu)}]
set column_east [expr {[[lindex $boxes 0] xMax] / double($dbu)}]

proc register_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { microns_to_dbu $value }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "no register matches $patterns for $name"
  }
  puts "$name: $members registers"
}
register_region ingress_port [list $column_east [expr {$channel_bottom - 60.0}] [expr {$column_east + 150.0}] [expr {$channel_top + 60.0}]] \
  {u_ingress.u_port.pin_* u_ingress.u_port.in_ready* u_ingress.u_port.mouth_*}
