# constraints of a routed level in one mode, as sign-off reads them, with propagated clocks
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(LAYOUT_HOOKS)
end_signoff_aim

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC)
