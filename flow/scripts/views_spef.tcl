# parasitics of a routed level at nominal RC, with the technology LEF's via resistances
read_db $::env(STAGE_DB)
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
use_lef_via_resistance $::env(TECH_LEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
