# timing repair once the clock tree stands
#
# The port budgets count from the tree's mean arrival, which the constraints find only once the tree
# is built, so they are read again here and the repair that the stock step runs before them is
# skipped.
set ::clock_tree_built 1
source $::env(ROOT)/constraints/$::env(DESIGN_NAME)/func.sdc
set_propagated_clock [all_clocks]

# Later steps and repairs read timing as sign-off does; the setting is kept in the database.
source $::env(LAYOUT_HOOKS)
aim_at_signoff $::env(TIMING_AIM_SHARE)
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_SCRIPTS)/placing.tcl
detailed_placement
check_placement -verbose
