create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_pins u_mux/A2]
set_case_analysis 1 [get_pins u_mux/B2]
set_input_delay 50 -clock clk [get_ports {din test_mode}]
