# REPAIR EFFORT
# Setup repair after global routing takes only the worst 5% of the violating
# endpoints, because repair after the tree has already been through all of
# them.
set ::env(TNS_END_PERCENT) 5

# REPAIR MARGINS
# Detailed routing moved hold and slew past what global routing estimated.
# In final-5 hold at FF fell from +10 ps after this stage's repair to -4.5 ps
# on 32 scan-in pins, and 25 pins reached 0.343 ns of slew against 0.32 ns
# after repair with a 10% margin. This stage alone repairs hold to 20 ps and
# slew to 20% inside the limit, so that the earlier stages keep their own
# margins and do not add cells for a loss that only routing brings.
set ::env(HOLD_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 20

# LAYER ADJUSTMENTS
# The platform reserves 25% of every layer. final-1 found no overflow at
# global route with M2 at 37% and M3 at 33% of their resources, but detailed
# routing then met 32,367 violations after its first pass, 19,000 of them on
# M2 (end-of-line keep-outs, rechecks and shorts) and 8,700 on M3. Global
# routing here reserves more of M2 and M3, so that it moves wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
