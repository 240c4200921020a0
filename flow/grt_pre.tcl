# REPAIR EFFORT
# Setup repair after global routing takes only the worst 5% of the violating
# endpoints, because repair after the tree has already been through all of
# them.
set ::env(TNS_END_PERCENT) 5

# SLEW MARGIN
# Detailed routing moved slew past what global routing estimated: in final-5
# 25 pins reached 0.343 ns against 0.32 ns after repair with a 10% margin.
# This stage alone repairs slew to 20% inside the limit.
#
# Hold keeps the flow's 10 ps margin here. With 20 ps (final-6), 9,986
# endpoints fell inside the margin, and hold repair had added 1,375 buffers
# and not ended when it was stopped 67 minutes into the stage, where final-5
# needed 1,640 buffers in all. The
# few hold misses that routing leaves (-4.5 ps on 32 scan-in pins in final-5)
# are left to an ECO on the routed database.
set ::env(SLEW_MARGIN) 20

# LAYER ADJUSTMENTS
# The platform reserves 25% of every layer. final-1 found no overflow at
# global route with M2 at 37% and M3 at 33% of their resources, but detailed
# routing then met 32,367 violations after its first pass, 19,000 of them on
# M2 (end-of-line keep-outs, rechecks and shorts) and 8,700 on M3. Global
# routing here reserves more of M2 and M3, so that it moves wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# PORT BUDGETS
# Port budgets count from the mean clock arrival at the registers, and the
# global route's parasitics move it from the tree stage's estimate (final-6h:
# the flow's last report read -31.35 ps where sign-off read -50.4 ps). The SDC
# is read again once the stage has estimated them, ahead of its repair, and
# the parasitics estimated again for the loads it sets.
rename repair_design_helper hutia_repair_design_helper
proc repair_design_helper {} {
  set ::clock_tree_built 1
  source $::env(HUTIA_SDC)
  estimate_parasitics -global_routing
  puts "grt_pre.tcl: port budgets from the global route's clock arrivals"
  report_worst_slack -max
  report_worst_slack -min
  hutia_repair_design_helper
}
