# REPAIR EFFORT
# Setup repair after global routing takes only the worst 5% of the violating
# endpoints, because repair after the tree has already been through all of
# them.
set ::env(TNS_END_PERCENT) 5

# LAYER ADJUSTMENTS
# The platform reserves 25% of every layer. final-1 found no overflow at
# global route with M2 at 37% and M3 at 33% of their resources, but detailed
# routing then met 32,367 violations after its first pass, 19,000 of them on
# M2 (end-of-line keep-outs, rechecks and shorts) and 8,700 on M3. Global
# routing here reserves more of M2 and M3, so that it moves wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
