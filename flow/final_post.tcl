# PARASITICS BY CORNER
# The stock report reads the SPEF once for both corners, which leaves hold at
# the fast corner a few ps off. Read it again for each corner before the
# closing figures.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# CLOSING FIGURES
puts "final_post.tcl: after reading the SPEF for each corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $::env(CORNERS) {
  set report $::env(REPORTS_DIR)/6_final_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end > $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $report
  report_checks -scenes $corner -path_delay min_max -fields {slew capacitance} >> $report
}
