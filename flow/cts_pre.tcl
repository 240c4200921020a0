# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree is routed from M4
# upwards, closer to M5 (19 ohm/um), so the tree is built against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well
# before their flops. Their clock pins leave the net here and get clock gates
# of their own in cts_post.tcl.
global sram_clocks
set sram_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts_pre.tcl: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# CLOCK GATE CLONES
# Each clock gate with more than HUTIA_GATE_SINKS sinks is split into clones
# near its sinks (icg_clone.tcl). The enables then drive several gates, so
# the design is repaired for slew and load, and the clones legalized, before
# the tree is built.
source $::env(HUTIA_FLOW)/icg_clone.tcl
hutia_flatten_gates
hutia_clone_gates $::env(HUTIA_GATE_SINKS)

# REPAIR AND LEGALIZE
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
