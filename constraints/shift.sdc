source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks come from the tester at 10 ns with the same edges. Each scan
# chain stays within one clock, so no shift path runs between them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is a typical view read at every corner, so it gets 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# Shift: every scan flop takes SI, every clock gate is open through its test
# enable, and test_mode routes the resets around their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN PORTS
set core_outside [at_mean_arrival clk]

set_input_delay {*}$core_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds them steady during shift and captures nothing through
# them, so they are bounded like asynchronous ports by one shift period.
set functional_inputs [get_ports {m_axis_* m_axi_* gyro_* apb_*} -filter "direction == input"]
set functional_outputs [get_ports {m_axis_* m_axi_* gyro_* apb_*} -filter "direction == output"]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# RESETS
# With test_mode high both resets drive their registers directly. They stay
# asynchronous to the tester clocks and are bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# The crossings of the func mode, with the same bounds. No chain crosses
# between clk and pclk, so in this mode a path between them ends on a D pin
# that scan_en deselects or on a synchronizer's first stage. Timed as
# synchronous, the held configuration into the core registers missed hold
# by up to 110 ps at SS (536 endpoints) in run final-3.

# First stages of the hutia_sync instances, which take the request,
# acknowledge and stop bits from the other domain
set sync_inputs [get_pins -of_objects [get_cells regs.*sync*.stage1*] -filter "name == D"]
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Held configuration, loaded on pclk as the request rises and stable until
# the core has acknowledged its copy
set config_held [get_cells {regs.held_config* regs.held_start*} -filter "ref_name !~ ICG*"]
set_max_delay 1000 -ignore_clock_latency -from $config_held -to [get_clocks clk]
set_false_path -hold -from $config_held -to [get_clocks clk]

# Held status, loaded on clk as its request rises and stable until the APB
# side has acknowledged its copy
set status_held [get_cells regs.status_held* -filter "ref_name !~ ICG*"]
set_max_delay 1000 -ignore_clock_latency -from $status_held -to [get_clocks pclk]
set_false_path -hold -from $status_held -to [get_clocks pclk]
