# placed netlist for the equivalence check, with the scan paths that the RTL lacks taken off
#
# The scan outputs are left out, as they are of the reference. At the top, stitching moved the
# partitions' first and third scan inputs from the scan ports to the ends of the top's chains;
# they go back to the ports that the RTL connects: scan_in[2n] and scan_in[2n + 1] of
# u_partitionn. Environment: STAGE_DB, NETLIST.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The layout keeps the scan inputs' wires from later repairs, which also refuses the new
# connections below; this copy only writes a netlist.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lzjh_partition"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  foreach {pin port} [list {scan_in[0]} [expr {2 * $index}] {scan_in[2]} [expr {2 * $index + 1}]] {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [[$block findBTerm "scan_in\[$port\]"] getNet]
  }
}

foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
