# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(HUTIA_SDC)
estimate_parasitics -placement

# HOLD CELLS
# The platform's '*xp*' pattern bars the HB delay cells. Freed for this
# repair, they give more delay per cell than buffers: final-1 inserted 10,964
# hold buffers here, and its detailed routing did not converge (32,367
# violations after the first pass, mostly on M2, in bins packed to 88%).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
