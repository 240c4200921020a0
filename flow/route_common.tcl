# Procedures of detail_route.tcl.
#
# The router's passes are run one at a time (detailed_route -single_step_dr
# and drt::step_dr), with the router's own schedule of worker settings. The
# rows below are the router's stock schedule as OpenROAD's FlexDR.cpp lists
# it (function strategy()): size, offset, maze iterations, DRC cost, marker
# cost, fixed-shape cost, marker decay, rip-up mode (0 DRC, 1 ALL, 2 NEAR
# DRC), follow guides. Costs are in units of the router's route-shape cost
# (8) and marker cost (32).
#
# On this design each of the three rip-up-all passes at the head of the
# schedule takes 1.5 to 2 hours on eight threads (about an hour on twelve).
# detail_route.tcl runs the rows that ROUTE_ROWS lists, every row by
# default.

set ::route_shape_cost 8
set ::route_marker_cost 32

proc route_schedule_row {i} {
  set S $::route_shape_cost
  set M $::route_marker_cost
  set rows [list \
    {7  0  3  1  0  1 0.950 1 1} \
    {7 -2  3  1  1  1 0.950 1 1} \
    {7 -5  3  1  1  1 0.950 1 1} \
    {7  0  8  1  M1  2 0.950 0 0} \
    {7 -1  8  1  M1  2 0.950 0 0} \
    {7 -2  8  1  M1  2 0.950 0 0} \
    {7 -3  8  1  M1  2 0.950 0 0} \
    {7 -4  8  1  M1  2 0.950 0 0} \
    {7 -5  8  1  M1  2 0.950 0 0} \
    {7 -6  8  1  M1  2 0.950 0 0} \
    {7  0  8  2  M1  3 0.950 0 0} \
    {7 -1  8  2  M1  3 0.950 0 0} \
    {7 -2  8  2  M1  3 0.950 0 0} \
    {7 -3  8  2  M1  3 0.950 0 0} \
    {7 -4  8  2  M1  3 0.950 0 0} \
    {7 -5  8  2  M1  4 0.950 0 0} \
    {7 -6  8  2  M1  4 0.950 0 0} \
    {7 -3  8  1  M1  4 0.950 1 0} \
    {7  0  8  4  M1  4 0.950 0 0} \
    {7 -1  8  4  M1  4 0.950 0 0} \
    {7 -2  8  4  M1 10 0.950 0 0} \
    {7 -3  8  4  M1 10 0.950 0 0} \
    {7 -4  8  4  M1 10 0.950 0 0} \
    {7 -5  8  1  M1 10 0.950 2 0} \
    {7 -6  8  4  M1 10 0.950 0 0} \
    {5 -2  8  1  M1 10 0.950 1 0} \
    {7  0  8  8  M2 10 0.950 0 0} \
    {7 -1  8  8  M2 10 0.950 0 0} \
    {7 -2  8  8  M2 10 0.950 0 0} \
    {7 -3  8  8  M2 10 0.950 0 0} \
    {7 -4  8  1  M1 50 0.950 2 0} \
    {7 -5  8  8  M2 50 0.950 0 0} \
    {7 -6  8  8  M2 50 0.950 0 0} \
    {3 -1  8  1  M1 50 0.950 1 0} \
    {7  0  8 16  M4 50 0.950 0 0} \
    {7 -1  8 16  M4 50 0.950 0 0} \
    {7 -2  8 16  M4 50 0.950 0 0} \
    {7 -3  8  1  M1 50 0.950 2 0} \
    {7 -4  8 16  M4 50 0.950 0 0} \
    {7 -5  8 16  M4 50 0.950 0 0} \
    {7 -6  8 16  M4 100 0.990 0 0} \
    {3 -2  8  1  M1 100 0.990 1 0} \
    {7  0 16 16  M4 100 0.990 0 0} \
    {7 -1 16 16  M4 100 0.990 0 0} \
    {7 -2 16  1  M1 100 0.990 2 0} \
    {7 -3 16 16  M4 100 0.990 0 0} \
    {7 -4 16 16  M4 100 0.990 0 0} \
    {7 -5 16 16  M4 100 0.990 0 0} \
    {7 -6 16 16  M4 100 0.990 0 0} \
    {3  0  8  1  M1 100 0.990 1 0} \
    {7  0 32 32  M8 100 0.999 0 0} \
    {7 -1 32  1  M1 100 0.999 2 0} \
    {7 -2 32 32  M8 100 0.999 0 0} \
    {7 -3 32 32  M8 100 0.999 0 0} \
    {7 -4 32 32  M8 100 0.999 0 0} \
    {7 -5 32 32  M8 100 0.999 0 0} \
    {7 -6 32 32  M8 100 0.999 0 0} \
    {3 -1  8  1  M1 100 0.999 1 0} \
    {7  0 64  1  M1 100 0.999 2 0} \
    {7 -1 64 64 M16 100 0.999 0 0} \
    {7 -2 64 64 M16 100 0.999 0 0} \
    {7 -3 64 64 M16 100 0.999 0 0} \
    {7 -4 64 64 M16 100 0.999 0 0} \
    {7 -5 64 64 M16 100 0.999 0 0} \
    {7 -6 64 64 M16 100 0.999 0 0}]
  if {$i < 0 || $i >= [llength $rows]} {
    error "route_schedule_row: no row $i"
  }
  lassign [lindex $rows $i] size offset maze drc marker fixed decay mode guide
  # The marker column reads M<k> (k times the marker cost) from row 3 on,
  # and a plain multiple of the shape cost in rows 0 to 2.
  if {[string index $marker 0] eq "M"} {
    set marker [expr {[string range $marker 1 end] * $M}]
  } else {
    set marker [expr {$marker * $S}]
  }
  return [list $size $offset $maze [expr {$drc * $S}] $marker \
            [expr {$fixed * $S}] $decay $mode $guide]
}

proc route_schedule_length {} {
  return 65
}

# Start the router on the loaded database without running any pass.
proc route_init {drc_report} {
  detailed_route -single_step_dr \
    -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
}

# One pass of the schedule; returns the violation count after it.
proc route_pass {i} {
  set args [route_schedule_row $i]
  set t0 [clock seconds]
  drt::step_dr {*}$args
  set n [detailed_route_num_drvs]
  puts [format "route: pass %d (%s) left %d violations in %.1f min" \
          $i $args $n [expr {([clock seconds] - $t0) / 60.0}]]
  return $n
}

# Count the database's routing markers by category, for the log. The log
# line is only an aid: a failure here is reported and does not stop a
# stage whose database is already written.
proc route_marker_summary {label} {
  if {[catch {route_marker_counts $label} msg]} {
    puts "route: marker summary failed: $msg"
  }
}

proc route_marker_counts {label} {
  set block [ord::get_db_block]
  foreach cat [$block getMarkerCategories] {
    set total [llength [$cat getMarkers]]
    foreach sub [$cat getMarkerCategories] {
      set n [llength [$sub getMarkers]]
      incr total $n
      puts [format "route: %s %s / %s: %d" $label [$cat getName] [$sub getName] $n]
    }
    puts [format "route: %s %s total: %d" $label [$cat getName] $total]
  }
}
