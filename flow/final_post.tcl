# PARASITICS BY CORNER
# The stock report reads the SPEF once for both corners, which leaves hold at
# the fast corner a few ps off. Read it again for each corner before the
# closing figures.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# PORT BUDGETS
# The closing figures count the port budgets from the final tree's mean clock
# arrival, as sign-off does. The SDC is read again on the extracted wires, and
# the SPEF again after it, since a load set later is timed wrongly until then.
set ::clock_tree_built 1
source $::env(HUTIA_SDC)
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
