create_clock -name clk -period 1000 [get_ports clk]
set_max_delay 1000 -to [get_pins -of_objects [get_cells regs.no_such_sync.stage1*] -filter "name == D"]
