# placed timing at the slow corner, utilization and the placed DEF
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
# timed as sign-off reads the constraints, with scan_en held
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "level $::env(LEVEL), placed, slow corner, 5% derate, 0.2 ns setup uncertainty"
puts $report "setup wns [format %.3f [sta::worst_slack -max]] ns tns [format %.3f [sta::total_negative_slack -max]] ns"
close $report
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
write_def $::env(DEF_OUT)
