create_clock -name clk -period 305 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_input_delay 50 -clock clk [get_ports din]

# side is read out only in test mode
set_false_path -to [get_pins side/D]
