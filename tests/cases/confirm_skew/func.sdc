create_clock -name clk -period 900 [get_ports clk]
create_clock -name clk_p -period 900 [get_ports clk_p]
set_clock_groups -asynchronous -group clk -group clk_p
set_case_analysis 0 [get_ports test_mode]
set_input_delay 350 -clock clk [get_ports din]
