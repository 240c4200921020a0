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

# VT SWAPS
# Cells are swapped through odb to a twin of another Vt, which has the same
# outline and pin shapes, so every wire and the extracted parasitics of every
# net stay. The resizer's vt_swap move was not used: it estimates each net it
# touches from placement, and in run final-5 it judged -22.1 ps and -0.57 ns
# where the extracted wires gave -28.5 ps and -1.33 ns. It also started and
# ended an incremental global route, which left 243 nets open there. No
# global router runs here. Clock gates are never swapped.
proc vt_twin {inst vt} {
  set name [[$inst getMaster] getName]
  if {[string match "ICG*" $name] || ![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $name -> base old] || $old eq $vt} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${base}$vt]
}

# A swap is kept only if the TNS of its own side improves, its WNS does not
# get worse, and the other side neither drops below its worst before the swap
# (or zero) nor loses TNS.
proc try_swap {inst vt side} {
  set twin [vt_twin $inst $vt]
  if {$twin eq "NULL"} {
    return 0
  }
  set other [expr {$side eq "max" ? "min" : "max"}]
  set master [$inst getMaster]
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set other_floor [expr {min([sta::worst_slack -$other], 0.0)}]
  set other_tns [sta::total_negative_slack -$other]
  $inst swapMaster $twin
  if {[sta::total_negative_slack -$side] > $tns && [sta::worst_slack -$side] >= $wns
      && [sta::worst_slack -$other] >= $other_floor && [sta::total_negative_slack -$other] >= $other_tns} {
    return 1
  }
  $inst swapMaster $master
  return 0
}

# Buffers that clock a register or an SRAM, from its clock pin (CLK, or the
# SRAM's clk) back to the root, through clock gates. In run rel-5 the one hold
# miss left after the ECO (-3.86 ps at FF) ended at an SRAM's address pin,
# whose 14 capture clock buffers were not found while only CLK was looked for.
proc clock_buffers {inst} {
  set buffers {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match "BUF*" $name]} {
      lappend buffers $cell
      set iterm [$cell findITerm A]
    } elseif {[string match "ICG*" $name]} {
      set iterm [$cell findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}

# Each instance once, in the order of its name, so that a run repeats
# exactly
proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

# The cells of each violating path, found before any swap, since a swap
# invalidates the path objects: its data path cells and launch flop, the
# buffers of its launch clock and the buffers of its capture clock.
proc path_cells {side} {
  set data {}
  set launch {}
  set capture {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    set in_clock 0
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      # The clock port at the root of a propagated launch clock gives the
      # cells on its net, not a cell of its own
      if {[llength $cell] != 1} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq ""} {
        continue
      }
      if {!$in_clock} {
        lappend data $inst
      } elseif {[string match "BUF*" [[$inst getMaster] getName]]} {
        lappend launch $inst
      }
      if {[get_full_name $pin] eq $start} {
        set in_clock 1
      }
    }
    if {$end_cell ne ""} {
      lappend capture {*}[clock_buffers [sta::sta_to_db_inst $end_cell]]
    }
  }
  return [list [by_name $data] [by_name $launch] [by_name $capture]]
}

# MARGINS
# The swaps aim 2 ps past setup and 3 ps past hold. Sign-off reads the port
# budgets against its own register nearest the mean arrival, one corner a
# session, and in run rel-2 it read hold at FF 0.46 ps worse than this
# two-corner session (an input port path, -0.32 ps against +0.14 ps).
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 11 [all_clocks]

# SETUP
# Data path cells and flops go to SLVT, launch clock buffers to SLVT (earlier)
# and capture clock buffers to RVT (later), in rounds until none is kept.
set setup_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [path_cells max] data launch capture
  set kept 0
  foreach inst [concat $data $launch] {
    incr kept [try_swap $inst SL max]
  }
  foreach inst $capture {
    incr kept [try_swap $inst R max]
  }
  incr setup_swaps $kept
  puts "eco.tcl: setup round $round, [llength $data] data, [llength $launch] launch and [llength $capture] capture clock cells, $kept swapped"
  if {$kept == 0} {
    break
  }
}

# HOLD
# The hold buffers of eco_hold.tcl are switched off, so hold misses that
# routing leaves are met here where they can be: data path cells and launch
# clock buffers go to LVT, or RVT, (later) and capture clock buffers to SLVT
# (earlier).
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [path_cells min] data launch capture
  set kept 0
  foreach inst [concat $data $launch] {
    if {[try_swap $inst L min]} {
      incr kept
    } else {
      incr kept [try_swap $inst R min]
    }
  }
  foreach inst $capture {
    incr kept [try_swap $inst SL min]
  }
  incr hold_swaps $kept
  puts "eco.tcl: hold round $round, [llength $data] data, [llength $launch] launch and [llength $capture] capture clock cells, $kept swapped"
  if {$kept == 0} {
    break
  }
}
puts "eco.tcl: $setup_swaps swaps for setup, $hold_swaps for hold"
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
