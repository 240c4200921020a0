source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# LATER PASSES
# The router's first two passes ran as a stage of its own and left their
# violations in this database. Whether the router then keeps the existing
# wires or routes the nets again has not been seen on this design yet.
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "route_repair.tcl: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
