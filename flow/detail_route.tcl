# Detailed routing: the router's schedule (route_common.tcl) pass by pass in
# one session, until no violation is left or the list of passes ends; then
# antenna repair as the stock flow does it, when the passes left no
# violation.
#
# ROUTE_ROWS lists the schedule rows to run, in order (default: every row,
# 0 to 64, which is the router's stock run). The Makefile puts the list in
# the route stage's key. Violations left after the last listed row are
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
set rows {}
for {set i 0} {$i < [route_schedule_length]} {incr i} {
  lappend rows $i
}
if {[info exists ::env(ROUTE_ROWS)] && [string trim $::env(ROUTE_ROWS)] ne ""} {
  set rows $::env(ROUTE_ROWS)
  foreach i $rows {
    if {![string is integer -strict $i]} {
      error "detail_route.tcl: ROUTE_ROWS holds '$i', not a row number"
    }
    route_schedule_row $i
  }
  puts "detail_route: rows $rows (ROUTE_ROWS)"
}

route_init $drc_report
set n -1
set done {}
foreach i $rows {
  set n [route_pass $i]
  lappend done $i
  if {$n == 0} {
    break
  }
}
drt::step_end
route_marker_summary "after the passes"
puts "detail_route: $n violations after rows $done"

# ANTENNAS
# As the stock flow does after routing: insert diodes and route again
# (in the router's incremental mode), at most five rounds, each router run
# ending at row 10 of its schedule. With violations left by the passes,
# each such run would start the repair passes again over the whole design,
# so the rounds are skipped then, and the check below still reports.
set rounds 0
if {$n == 0} {
  while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route -output_drc $drc_report \
      -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 10 -verbose 1
    incr rounds
  }
  puts "detail_route: $rounds rounds of antenna repair"
} else {
  puts "detail_route: antenna repair skipped, $n routing violations left"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "detail_route.tcl: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
