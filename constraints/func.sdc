source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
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
# Functional mode holds test_mode low, which selects the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low in this mode. The flow leaves it free so that
# the flop-to-flop shift paths get hold repair (see SCAN PORTS).
set signoff_session [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]
if {$signoff_session} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {m_axis_* m_axi_*} -filter "direction == output"]
set_load 10 [get_ports {gyro_* apb_* scan_out*} -filter "direction == output"]

# CORE CLOCK INTERFACES
set core_outside [at_mean_arrival clk]

set axi_inputs [get_ports {m_axis_* m_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {m_axis_* m_axi_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 400 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

set gyro_inputs [get_ports {gyro_data* gyro_valid}]
set_input_delay {*}$core_outside -max 550 $gyro_inputs
set_input_delay {*}$core_outside -min 0 $gyro_inputs
set_output_delay {*}$core_outside -max 550 [get_ports gyro_ready]
set_output_delay {*}$core_outside -min 0 [get_ports gyro_ready]

# APB CLOCK INTERFACE
set apb_outside [at_mean_arrival pclk]

set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 2250 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2250 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# They carry no data in this mode, and shift.sdc times them against the
# tester. Bound them by one core period so that the chain ends stay near.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]

# Sign-off checks no hold on them in this mode. The flow gives them the
# shift mode's earliest arrival and required time instead (shift.sdc, SCAN
# PORTS), so that hold repair sees the first and last flop of each chain.
if {$signoff_session} {
  # scan_in reaches only SI pins, which scan_en deselects in this mode
  set_false_path -hold -from [get_ports scan_in*]
  # scan_out carries only the last flop of a chain, read in shift only
  set_false_path -hold -to [get_ports scan_out*]
} else {
  set_input_delay {*}$core_outside 0 [get_ports scan_in*]
  set_output_delay {*}$core_outside 0 [get_ports scan_out*]
}

# In the flow scan_en reaches every scan flop and clock gate of both
# domains. Its tree is bounded by the shift cycle less the tester's 3 ns.
if {!$signoff_session} {
  set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# RESETS
# Both resets are asserted asynchronously and released through their own
# synchronizer. Bound each by one period of the clock that receives it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# Every crossing is bounded by one core period with no hold check.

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
