# netlist of a placed or routed level, for gate-level simulation
#
# Cells without an output (fill, decap, antenna and tap cells) are left out, since they have no
# function to simulate. Environment: STAGE_DB, NETLIST.
read_db $::env(STAGE_DB)

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
        incr outputs
      }
    }
    if {$outputs == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
