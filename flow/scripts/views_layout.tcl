# the netlist with supply pins, the layout tool's abstract and the cipher keep-out of a routed level
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist with supply pins and the physical cells
write_verilog -include_pwr_gnd $::env(VIEWS)/$::env(LEVEL)_supply.v

# abstract, whose obstructions above Metal3 are redrawn from the GDS
write_abstract_lef $::env(RAW_LEF)

# cipher keep-out: the obstructions on TopMetal1, which only the keep-out has
set keepout {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
    continue
  }
  set keepout [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
set file [open $::env(KEEPOUT) w]
if {[llength $keepout]} {
  puts $file [join [lmap value $keepout {format %.3f [expr {$value / double($dbu)}]}]]
}
close $file
