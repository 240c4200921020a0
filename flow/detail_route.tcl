# Detailed routing: the router's first rip-up-all pass (row 0 of its
# schedule, see route_common.tcl), then its repair passes from row 3 on in
# the same session, until no violation is left or the schedule ends; then
# antenna repair as the stock flow does it. ROUTE_LAST_ROW (default 64, the
# schedule's end) stops the passes earlier; the violations then left are
# reported and stay in the database.
#
# All passes run in one session. A database written after the first pass
# and read again stopped the router with DRT-1231 (a pin with no access
# point, pose.row_q_y[9] and others, on nets that had their wires), with or
# without -no_pin_access, and the incremental pass that finds a read
# database's violations again took as long as a rip-up-all pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(HUTIA_FLOW)/route_common.tcl
if { ![grt::have_routes] } {
  error "detail_route.tcl: the database has no global routes"
}
set_propagated_clock [all_clocks]

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set last [expr {[route_schedule_length] - 1}]
if {[info exists ::env(ROUTE_LAST_ROW)] && $::env(ROUTE_LAST_ROW) ne ""} {
  set last $::env(ROUTE_LAST_ROW)
  puts "detail_route: passes end at row $last (ROUTE_LAST_ROW)"
}

route_init $drc_report
set n [route_pass 0]
for {set i 3} {$i <= $last && $n > 0} {incr i} {
  set n [route_pass $i]
}
drt::step_end
route_marker_summary "after the passes"
puts "detail_route: $n violations after the passes"

# ANTENNAS
# As the stock flow does after routing: insert diodes and route again
# (in the router's incremental mode), at most five rounds. Each round's
# router run ends at row 10 of its schedule, so that violations left by
# the passes above do not start the whole schedule again.
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 10 -verbose 1
  incr rounds
}
puts "detail_route: $rounds rounds of antenna repair"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "detail_route.tcl: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
