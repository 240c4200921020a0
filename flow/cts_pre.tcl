# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree is routed from M4
# upwards, closer to M5 (19 ohm/um), so the tree is built against M5.
set_wire_rc -clock -layer M5

# CLOCK GATE CLONES
# Each clock gate with more than HUTIA_GATE_SINKS sinks, or whose register
# sinks spread wider than HUTIA_GATE_SPAN um, is split into clones near its
# sinks (icg_clone.tcl). The enables then drive several gates, so
# the design is repaired for slew and load, and the clones legalized, before
# the tree is built.
#
# Gates clocked by a unit gate stay below it. Moving them up to the unit
# gate's clock (with an AND of both enables) and clones of at most 32 sinks
# left the clock network up to 781 gates toggling every cycle: idle power
# 24.5% of the 4K120 load in run final-3. Without the move and with clones
# of up to 128 sinks, the tree-only trial noflat128 read 8.0% idle and 18.4%
# in 1080p60 (run record Idle power trials).
source $::env(HUTIA_FLOW)/icg_clone.tcl
hutia_clone_gates $::env(HUTIA_GATE_SINKS) $::env(HUTIA_GATE_SPAN)

# SRAM CLOCK GATES
# Each SRAM has a clock gate of its own in the RTL, whose only load is the
# SRAM's 25 fF clock pin. The gate drives it directly, and an ICGx1 gave
# 233 ps of slew there in a trial, so these gates are upsized.
set block [ord::get_db_block]
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [$driver findITerm GCLK] ne "NULL"} {
      $driver swapMaster $sram_gate_master
      incr sized
    }
  }
}
puts "cts_pre.tcl: $sized SRAM clock gates upsized to [$sram_gate_master getName]"

# REPAIR AND LEGALIZE
# With the flow's slew margin (SLEW_MARGIN), as in the other repair steps.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
