create_clock -name clk -period 305 [get_ports clk]
set_input_delay 50 -clock clk [get_ports {din test_mode}]
