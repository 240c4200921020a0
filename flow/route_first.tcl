# Detailed routing, first pass: the router's first rip-up-all pass (row 0 of
# its schedule, see route_common.tcl) on the globally routed database. Its
# wires and violations go to 5_2_route_first.odb, which route_repair.tcl
# takes on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(HUTIA_FLOW)/route_common.tcl
if { ![grt::have_routes] } {
  error "route_first.tcl: the database has no global routes"
}
set_propagated_clock [all_clocks]

route_init $::env(REPORTS_DIR)/5_route_drc_first.rpt
route_pass 0
drt::step_end
orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb
route_marker_summary "first pass"
if {![design_is_routed]} {
  file delete $::env(RESULTS_DIR)/5_2_route_first.odb
  error "route_first.tcl: the design has unrouted nets after the first pass"
}
