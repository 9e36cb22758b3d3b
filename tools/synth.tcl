# synthesis of one level; the flow sets the environment (tools/tools.mk)
proc words {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set_thread_count [words SYNTH_THREADS]

# libraries, standard cells first for the units
foreach library [words SYNTH_LIBERTY] {
  read_liberty $library
}
foreach lef [words SYNTH_LEF] {
  read_lef $lef
}

# Scan flops and the test-enabled clock gate are placed by the flow and by hand, never inferred.
set_dont_use [words SYNTH_DONT_USE]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sign-off pairs registers by name with the RTL, so none is dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

set read_options [list -top [words SYNTH_TOP]]
foreach module [words SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}[words SYNTH_RTL]
read_sdc -read_dir /opt/signoff [words SYNTH_SDC]

# the inner stages guide the equivalence check
set synth_options [list -effort [words SYNTH_EFFORT] -goal [words SYNTH_GOAL]]
if {[words SYNTH_STAGES] ne ""} {
  file delete -force [words SYNTH_STAGES]
  lappend synth_options -stages [words SYNTH_STAGES]
}
synthesize {*}$synth_options
report_results
write_netlist -flat [words SYNTH_NETLIST]
report_cell_usage -flat
