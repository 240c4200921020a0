source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

# PORT BUDGETS
# Port budgets count from the routed tree's mean clock arrival, not the tree
# stage's estimate that 5_1_grt.sdc holds. The SDC is read again on the
# extracted wires, and the SPEF again after it, since a load set later is
# timed wrongly until then.
set ::clock_tree_built 1
source $::env(HUTIA_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

puts "eco_hold.tcl: before the ECO"
report_worst_slack -min
report_tns -min
puts "eco_hold.tcl: [sta::endpoint_violation_count min] hold endpoints below 0"

# HOLD TARGETS
# Every endpoint within the margin of a hold miss at either corner gets one
# buffer in front of its pin, unless its setup slack is under the floor. Hold
# repair before routing works on estimated wires, and detailed routing then
# takes a few picoseconds from some paths (scan-in pins fed straight from the
# previous flop, for example), so the margin covers that and the typical
# corner, which the flow does not time.
# Slacks are in picoseconds, the library's time unit.
set margin 5
set setup_floor 30

# Path ends go stale at the next timing search, so the endpoints are listed
# before setup is looked up.
set candidates {}
foreach path_end [find_timing_paths -path_delay min -sort_by_slack -slack_max $margin \
                    -group_path_count 2000 -endpoint_path_count 1] {
  lappend candidates [list [get_property $path_end endpoint] [get_property $path_end slack]]
}

set targets {}
foreach candidate $candidates {
  lassign $candidate pin hold
  if {[sta::sta_to_db_pin $pin] eq "NULL"} {
    puts "eco_hold.tcl: skip [get_full_name $pin], hold $hold, a port"
    continue
  }
  set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  set setup [expr {$setup_paths eq "" ? 1e30 : [get_property [lindex $setup_paths 0] slack]}]
  if {$setup < $setup_floor} {
    puts "eco_hold.tcl: skip [get_full_name $pin], hold $hold, setup $setup"
    continue
  }
  lappend targets $pin
  puts "eco_hold.tcl: target [get_full_name $pin], hold $hold, setup $setup"
}
puts "eco_hold.tcl: [llength $targets] of [llength $candidates] endpoints get a buffer"

# BUFFERS
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getLocation]
}
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [list [$wire length] [$wire count]]
  }
}

global_route -start_incremental
set index 0
foreach pin $targets {
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}

# LEGALIZATION
# Every cell placed before the ECO is locked, so only the new buffers move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name location} $existing {
  if {[[$block findInst $name] getLocation] ne $location} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco_hold.tcl: $moved cells placed before the ECO moved"
}

# ROUTING
# Only the nets on the new buffers lose their wires.
set reroute [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold.tcl: [dict size $reroute] nets to route"
global_route -end_incremental

# The router runs pass by pass (route_common.tcl). The first pass uses the
# router's incremental rip-up mode, which routes only nets without wires and
# keeps every other wire as it is, but it still visits and checks the whole
# die (36 minutes on 12 threads in run final-6h). Later passes are the schedule's rows that rip up only at violations;
# the rows that rip up every net are left out, since they would reroute the
# whole block.
source $::env(HUTIA_FLOW)/route_common.tcl
route_init $::env(REPORTS_DIR)/5_3_eco_hold_drc.rpt

set incremental [route_schedule_row 0]
lset incremental 7 3
set t0 [clock seconds]
drt::step_dr {*}$incremental
set violations [detailed_route_num_drvs]
puts [format "eco_hold.tcl: incremental pass left %d violations in %.1f min" \
        $violations [expr {([clock seconds] - $t0) / 60.0}]]

for {set i 3} {$i < [route_schedule_length] && $violations > 0} {incr i} {
  if {[lindex [route_schedule_row $i] 7] != 1} {
    set violations [route_pass $i]
  }
}
drt::step_end
if {$violations > 0} {
  error "eco_hold.tcl: $violations routing violations after the ECO route"
}
if {![design_is_routed]} {
  error "eco_hold.tcl: the design has unrouted nets"
}

# WIRES KEPT
set changed 0
dict for {name before} $wires_before {
  if {[dict exists $reroute $name]} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $before} {
    incr changed
  }
}
puts "eco_hold.tcl: [dict size $wires_before] nets routed before, $changed of the untouched ones changed"

report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_hold.odb
