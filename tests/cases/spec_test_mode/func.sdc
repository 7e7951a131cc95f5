create_clock -name clk -period 569 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_se_buf/Y]
set_input_delay 50 -clock clk [get_ports din]
