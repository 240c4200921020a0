# Detailed routing, repair passes: rows 3 on of the router's schedule (see
# route_common.tcl) on the first pass's database, until no violation is
# left or the schedule ends; then antenna repair as the stock flow does it.
# ROUTE_LAST_ROW (default 64, the schedule's end) stops the passes earlier;
# the violations then left are reported and stay in the database.
#
# Every ROUTE_CHECKPOINT_MIN (default 90) minutes of passes the wires are
# written to 5_2_route_ckpt.odb, with the next row and the stage key in
# 5_2_route_ckpt.txt, and a run of this stage with the same key starts
# there. The router keeps the wires it finds (its incremental mode), a
# first pass in that mode finds the violations of the database again, and
# the repair passes rip up only around violations. That pass costs about
# half a rip-up-all pass, so checkpoints are far apart.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HUTIA_FLOW)/route_common.tcl

# A pass in the router's incremental mode (rip-up mode 3) with row 0's
# other settings: it routes only nets that have no wires and checks every
# worker's region, which is how the violations of a database read from disk
# are found again. Without it the repair passes see no violations and do
# nothing. Returns the violation count.
proc route_check_pass {} {
  set S $::route_shape_cost
  set t0 [clock seconds]
  drt::step_dr 7 0 3 $S 0 $S 0.950 3 1
  set n [detailed_route_num_drvs]
  puts [format "route: incremental pass left %d violations in %.1f min" \
          $n [expr {([clock seconds] - $t0) / 60.0}]]
  return $n
}

set ckpt_odb $::env(RESULTS_DIR)/5_2_route_ckpt.odb
set ckpt_txt $::env(RESULTS_DIR)/5_2_route_ckpt.txt
set key $::env(HUTIA_ROUTE_KEY)
set ckpt_min [expr {[info exists ::env(ROUTE_CHECKPOINT_MIN)] ? $::env(ROUTE_CHECKPOINT_MIN) : 90}]

set start 3
set from 5_2_route_first.odb
if {[file exists $ckpt_odb] && [file exists $ckpt_txt]} {
  set fh [open $ckpt_txt]
  lassign [split [string trim [read $fh]]] ckpt_key ckpt_row
  close $fh
  if {$ckpt_key eq $key && [string is integer -strict $ckpt_row]} {
    set start $ckpt_row
    set from 5_2_route_ckpt.odb
  } else {
    puts "route_repair: checkpoint of another stage key ($ckpt_key), not used"
  }
}
puts "route_repair: starting at row $start from $from"
load_design $from 5_1_grt.sdc
set_propagated_clock [all_clocks]

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
route_init $drc_report
set n [route_check_pass]
set t_ckpt [clock seconds]
set last [expr {[route_schedule_length] - 1}]
if {[info exists ::env(ROUTE_LAST_ROW)] && $::env(ROUTE_LAST_ROW) ne ""} {
  set last $::env(ROUTE_LAST_ROW)
  puts "route_repair: passes end at row $last (ROUTE_LAST_ROW)"
}
for {set i $start} {$i <= $last && $n > 0} {incr i} {
  set n [route_pass $i]
  if {$n == 0} {
    break
  }
  if {$i < $last && [clock seconds] - $t_ckpt > 60 * $ckpt_min} {
    drt::step_end
    route_marker_summary "checkpoint before row [expr {$i + 1}]"
    orfs_write_db $ckpt_odb
    set fh [open $ckpt_txt w]
    puts $fh "$key [expr {$i + 1}]"
    close $fh
    puts "route_repair: checkpoint written, next row [expr {$i + 1}]"
    route_init $drc_report
    set n [route_check_pass]
    set t_ckpt [clock seconds]
  }
}
drt::step_end
route_marker_summary "after the repair passes"
puts "route_repair: $n violations after the repair passes"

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
puts "route_repair: $rounds rounds of antenna repair"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "route_repair.tcl: the design has unrouted nets"
}
puts "route_repair: [detailed_route_num_drvs] violations at the end of the stage"
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
