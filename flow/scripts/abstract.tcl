# partition abstract for the top: a LEF and one timing view per corner
#
# Each corner is written in a session of its own, because with several corners loaded every view
# gets the slow corner's clock-to-output. STDCELL_LIB is the corner's cell library at the core
# supply.
set corner $::env(CORNER)
read_liberty $::env(STDCELL_LIB)
foreach library $::env(SRAM_[string toupper $corner]_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(LAYOUT_HOOKS)
# the database keeps the layout tool's sign-off aim, whose margins would enter the views
end_signoff_aim

# routed timing, with the clock tree's latency in the view
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
write_timing_model -library_name lzjh_partition_$corner $::env(VIEWS)/lzjh_partition_$corner.lib

# LEF
#
# It is written once, with the slow corner. The partition routes its signals on Metal1 to Metal5,
# so those layers are blocked whole. TopMetal1 holds only the supply straps, which are pins, and
# stays open between them for the top's wires.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [format %.3f [expr {[[$block getDieArea] dx] / double($dbu)}]]
  set height [format %.3f [expr {[[$block getDieArea] dy] / double($dbu)}]]
  set raw $::env(VIEWS)/lzjh_partition.raw.lef
  write_abstract_lef $raw
  set file [open $raw]
  set text [read $file]
  close $file
  file delete $raw

  set obstruction "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstruction "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
  }
  append obstruction "  END\n"
  regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text
  set file [open $::env(VIEWS)/lzjh_partition.lef w]
  puts -nonewline $file $text
  close $file
}
