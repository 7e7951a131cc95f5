create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk_b -period 900 [get_ports clk_b]
set_clock_groups -asynchronous -group clk -group clk_b
set_case_analysis 0 [get_ports test_mode]
set_input_delay 50 -clock clk [get_ports din]
set_input_delay 735 -clock clk [get_ports din_q]
set_input_delay 50 -clock clk_b [get_ports din_b]
