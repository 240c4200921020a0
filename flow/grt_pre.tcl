# REPAIR EFFORT
# Setup repair after global routing takes only the worst 5% of the violating
# endpoints, because repair after the tree has already been through all of
# them.
set ::env(TNS_END_PERCENT) 5
