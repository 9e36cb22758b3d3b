# timing view of a routed level at one corner
#
# Each corner is written in a session of its own, because with several corners loaded every view
# gets the slow corner's clock-to-output. LIBS are the corner's libraries, SPEF its parasitics.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(LAYOUT_HOOKS)
# the database keeps the layout tool's sign-off aim, whose margins would enter the view
end_signoff_aim

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $::env(LIBRARY) $::env(LIBERTY)
