create_clock -name clk -period 460 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_input_delay 350 -clock clk [get_ports din]

# a hold requirement on the path into capture_b, so that the latency of the
# ungated capture_b against cg_x's bank decides it
set_min_delay 154 -from [get_pins launch_b/CLK] -to [get_pins capture_b/D]
