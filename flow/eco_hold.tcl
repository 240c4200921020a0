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
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "eco_hold.tcl: [sta::endpoint_violation_count min] hold endpoints below 0"

# HOLD ECO SWITCHED OFF
# On run p1 the router's first pass over the ECO found 2,852 violations
# (M1 and M2 metal spacing) on wires that the ECO did not touch, and its
# second pass repaired 11 of them in 17 minutes, since it does not rip up
# untouched nets. The router run alone on p1's routed database, with no edit
# and no incremental global route, found 2,834 of the same kind (1,192 on M1,
# 1,640 on M2) after its first pass, in 56 minutes on 4 threads, so they come
# from reading the routed database back, not from the ECO. The stage writes
# the routed database unchanged, and eco.tcl meets what hold misses it can
# by Vt swaps.
set route_hold_buffers 0
if {!$route_hold_buffers} {
  puts "eco_hold.tcl: hold ECO switched off, routed database written unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco_hold.odb
  exit
}

# LAYOUT BEFORE
# Each cell's master and origin, and each net's pins, so that the nets whose
# pins changed or moved are found after the edits.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
set nets_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set nets_before [$net getName] [net_pins $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [list [$wire length] [$wire count]]
  }
}

global_route -start_incremental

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

# LEGALIZATION
# Every cell placed before the ECO is locked, so only the new buffers move.
# The detailed placer runs once before the buffers go in, since
# insert_buffer asks it for a legal position and stops with a floating point
# exception while its grid is not built.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

set index 0
foreach pin $targets {
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    incr moved
  }
}
puts "eco_hold.tcl: $added cells added"
if {$moved > 0} {
  error "eco_hold.tcl: $moved cells placed before the ECO moved or changed"
}

# ROUTING
# The nets whose pins changed, or sit on a cell that is new, moved or has
# another outline, lose their wires. An SLVT twin has the LVT cell's outline
# and pins, so its nets keep theirs.
proc same_outline {name_a name_b} {
  if {$name_a eq $name_b} {
    return 1
  }
  regsub {_ASAP7_75t_(L|SL)$} $name_a {} base_a
  regsub {_ASAP7_75t_(L|SL)$} $name_b {} base_b
  return [expr {$base_a eq $base_b}]
}

set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master_before x y
    if {[list $x $y] eq [$inst getOrigin] && [same_outline $master $master_before]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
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

# The router keeps the wires of every other net and routes the open ones.
# It can stop with DRT-1231 (a pin without an access point) on a net that
# was not touched. That net then loses its wires too and the router runs
# again, at most five times.
set drc_report $::env(REPORTS_DIR)/5_3_eco_hold_drc.rpt
set attempts 0
while {1} {
  set t0 [clock seconds]
  if {![catch {detailed_route -output_drc $drc_report \
                 -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1} message]} {
    break
  }
  incr attempts
  puts "eco_hold.tcl: router stopped: $message"
  if {$attempts > 5 || ![regexp {DRT-1231} $message]} {
    error "eco_hold.tcl: detailed routing failed"
  }
  set freed 0
  foreach word [regexp -all -inline {[^\s]+} $message] {
    set word [string trim $word ".,;:()'\""]
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  if {$freed == 0} {
    error "eco_hold.tcl: no net named in the router's message"
  }
  puts "eco_hold.tcl: $freed more nets lose their wires"
}
set violations [detailed_route_num_drvs]
puts [format "eco_hold.tcl: routed with %d violations left in %.1f min" \
        $violations [expr {([clock seconds] - $t0) / 60.0}]]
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
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $before} {
    incr changed
  }
}
puts "eco_hold.tcl: [dict size $wires_before] nets routed before, $changed of the untouched ones changed"

report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_hold.odb
