source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires and read once for each corner, as the final
# report reads them.
set spef $::env(RESULTS_DIR)/5_2_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef

puts "eco.tcl: before the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set hold_before [sta::worst_slack -min]

# OUTLINES BEFORE
# Every change below keeps each cell's outline, origin and pin shapes, so the
# routed wires stay valid. This is checked at the end.
set outlines [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set outlines [$inst getName] [list {*}[$inst getOrigin] [$master getWidth] [$master getHeight]]
}

# SETUP BY VT SWAP
# An SLVT cell has the outline and pin shapes of its LVT twin. The resizer
# swaps scan flops too, although they are dont-use. The global router is
# started first, since swapMaster otherwise calls its callback on an empty
# router and crashes (signal 11 in addDirtyNet).
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_last_gasp -verbose
global_route -end_incremental

# OUTLINES AFTER
set changed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set outline [list {*}[$inst getOrigin] [$master getWidth] [$master getHeight]]
  if {![dict exists $outlines $name] || [dict get $outlines $name] ne $outline} {
    puts "eco.tcl: $name changed outline or is new"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $outlines]} {
  error "eco.tcl: $changed cells changed outline or were added, which needs routing this stage does not do"
}

puts "eco.tcl: after the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end

# HOLD
# A faster cell can take hold slack from a short path. The stage stops if
# hold ends below zero and worse than before.
set hold_floor [expr {min($hold_before, 0.0)}]
if {[sta::worst_slack -min] < $hold_floor} {
  error "eco.tcl: hold went from $hold_before to [sta::worst_slack -min]"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
