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
aim_at_signoff $::env(TIMING_AIM)
estimate_parasitics -placement
repair_timing_helper

# Functional and shift mode both hold scan_en and test_mode, so their nets get their buffer trees
# from a repair that takes ports under case analysis too. Made before the tree, it cost the
# partition's SRAM loops 0.5 ns of setup (run p6).
buffer_held_ports
source $::env(FLOW_SCRIPTS)/placing.tcl
detailed_placement
check_placement -verbose
