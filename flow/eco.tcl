source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_hold.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires by eco_parasitics.tcl and read once for
# each corner, as the final report reads them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_hold.spef
}

# PORT BUDGETS
# Port budgets count from the routed tree's mean clock arrival, not the tree
# stage's estimate that 5_1_grt.sdc holds. The SDC is read again on the
# extracted wires, and the SPEF again after it, since a load set later is
# timed wrongly until then.
set ::clock_tree_built 1
source $::env(HUTIA_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_hold.spef
}

puts "eco.tcl: before the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set hold_floor [expr {min([sta::worst_slack -min], 0.0)}]
set hold_tns_floor [sta::total_negative_slack -min]

# LAYOUT BEFORE
# Every change below keeps each cell's outline, origin and pin shapes, and
# every wire as routed. Both are checked at the end.
proc layout_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set snapshot [$inst getName] [list {*}[$inst getOrigin] [$master getWidth] [$master getHeight]]
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set snapshot net:[$net getName] none
    } else {
      dict set snapshot net:[$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $snapshot
}
set layout_before [layout_snapshot $block]

# SETUP BY VT SWAP
# Data path cells of the violating paths are swapped to their SLVT twins, which
# have the outline and pin shapes of the LVT cells, one at a time. A swap is
# kept only if setup TNS improves, setup WNS does not get worse, and hold
# neither drops below its worst before the ECO (or zero) nor loses TNS.
# Swapping through odb keeps the extracted parasitics of every net. The
# resizer's vt_swap move was not used: it estimates each net it touches from
# placement, and in run final-5 it judged -22.1 ps and -0.57 ns where the
# extracted wires gave -28.5 ps and -1.33 ns. Flops stay LVT, as the plan's
# Vt mix has them, and clock gates stay LVT, since they move clock arrivals.
# The resizer also started and ended an incremental global route around its
# swaps, which rerouted the swapped cells' nets and left 243 of them open in
# run final-5. No global router runs here.
proc try_slvt {inst hold_floor hold_tns_floor} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> base] || [$master isSequential]
      || [string match "ICG*" [$master getName]]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$twin eq "NULL"} {
    return 0
  }
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  $inst swapMaster $twin
  if {[sta::total_negative_slack -max] > $tns && [sta::worst_slack -max] >= $wns
      && [sta::worst_slack -min] >= $hold_floor && [sta::total_negative_slack -min] >= $hold_tns_floor} {
    return 1
  }
  $inst swapMaster $master
  return 0
}

set tried [dict create]
set swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set kept 0

  # Path objects go stale once a swap changes the timing, so each path's
  # data path cells are listed before any swap.
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$end_cell ne ""} {
      set end_cell [get_full_name $end_cell]
    }
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_full_name $cell] ne $end_cell} {
        lappend candidates $cell
      }
      if {[get_full_name $pin] eq $start} {
        break
      }
    }
  }

  foreach cell $candidates {
    set name [get_full_name $cell]
    if {![dict exists $tried $name]} {
      dict set tried $name 1
      incr kept [try_slvt [sta::sta_to_db_inst $cell] $hold_floor $hold_tns_floor]
    }
  }
  incr swaps $kept
  puts "eco.tcl: round $round, [dict size $tried] cells tried, $kept swapped to SLVT"
  if {$kept == 0} {
    break
  }
}
puts "eco.tcl: $swaps cells swapped to SLVT"

# HOLD BY VT SWAP
# The hold buffers of eco_hold.tcl are switched off, so hold misses that
# routing leaves are met here where they can be: SLVT cells on the data path
# of a violating path go back to their LVT twins, which are slower and have
# the same outline and pins. A swap is kept only if hold TNS improves, hold
# WNS does not get worse, and setup neither drops below its worst after the
# swaps above (or zero) nor loses TNS.
proc try_lvt {inst setup_floor setup_tns_floor} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> base] || [$master isSequential]
      || [string match "ICG*" [$master getName]]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}L]
  if {$twin eq "NULL"} {
    return 0
  }
  set wns [sta::worst_slack -min]
  set tns [sta::total_negative_slack -min]
  $inst swapMaster $twin
  if {[sta::total_negative_slack -min] > $tns && [sta::worst_slack -min] >= $wns
      && [sta::worst_slack -max] >= $setup_floor && [sta::total_negative_slack -max] >= $setup_tns_floor} {
    return 1
  }
  $inst swapMaster $master
  return 0
}

set setup_floor [expr {min([sta::worst_slack -max], 0.0)}]
set setup_tns_floor [sta::total_negative_slack -max]
set hold_candidates {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  if {$end_cell ne ""} {
    set end_cell [get_full_name $end_cell]
  }
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_full_name $cell] ne $end_cell} {
      lappend hold_candidates $cell
    }
    if {[get_full_name $pin] eq $start} {
      break
    }
  }
}
set lvt_swaps 0
set hold_tried [dict create]
foreach cell $hold_candidates {
  set name [get_full_name $cell]
  if {![dict exists $hold_tried $name]} {
    dict set hold_tried $name 1
    incr lvt_swaps [try_lvt [sta::sta_to_db_inst $cell] $setup_floor $setup_tns_floor]
  }
}
puts "eco.tcl: [dict size $hold_tried] cells on hold misses tried, $lvt_swaps swapped to LVT"

# LAYOUT AFTER
set layout_after [layout_snapshot $block]
set changed 0
dict for {key value} $layout_after {
  if {![dict exists $layout_before $key] || [dict get $layout_before $key] ne $value} {
    puts "eco.tcl: $key changed or is new"
    incr changed
  }
}
if {[dict size $layout_after] != [dict size $layout_before]} {
  incr changed
}
if {$changed > 0} {
  error "eco.tcl: $changed cells or wires changed, which needs routing this stage does not do"
}

puts "eco.tcl: after the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
