# the router's rule check of the finished layout, after every repair round's routing and the fill
#
# The main route's report is written before the repair rounds route their changed nets again, so
# its count can differ from the layout's. This check routes nothing. Environment: STAGE_DB, REPORT.
read_db $::env(STAGE_DB)
file delete -force $::env(REPORT)
detailed_route -check_only -output_drc $::env(REPORT)
if {![file exists $::env(REPORT)]} {
  error "the rule check wrote no report"
}
