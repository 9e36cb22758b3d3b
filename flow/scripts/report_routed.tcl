# routed timing at one corner, from the extracted parasitics, as sign-off reads the constraints
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(LAYOUT_HOOKS)
# the database keeps the layout tool's sign-off aim, whose margins sign-off does not apply
end_signoff_aim
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

set check $::env(CHECK)
set delay [dict get {setup max hold min} $check]
set report [open $::env(REPORT) a]
puts $report "$check wns [format %.3f [sta::worst_slack -$delay]] ns tns [format %.3f [sta::total_negative_slack -$delay]] ns"
close $report
report_checks -path_delay $delay -group_path_count 10 -format end
report_checks -path_delay $delay -fields {slew cap fanout} -digits 3
