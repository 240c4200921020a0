# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree is routed from M4
# upwards, closer to M5 (19 ohm/um), so the tree is built against M5.
set_wire_rc -clock -layer M5

# CLOCK GATE CLONES
# Each clock gate with more than HUTIA_GATE_SINKS sinks is split into clones
# near its sinks (icg_clone.tcl). The enables then drive several gates, so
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
hutia_clone_gates $::env(HUTIA_GATE_SINKS)

# REPAIR AND LEGALIZE
# With the flow's slew margin (SLEW_MARGIN), as in the other repair steps.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
