# EXTRACTED TIMING AT EACH CORNER
# The stock report reads the parasitics once for all corners. Each corner reads
# them again here, so that hold at FF is seen as sign-off sees it.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_timing.txt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/6_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/6_hold.rpt
report_clock_skew -setup -digits 1 > $::env(REPORTS_DIR)/6_clock_skew.rpt
