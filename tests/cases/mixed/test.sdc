create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk_b -period 1250 [get_ports clk_b]
create_generated_clock -name clk_g -source [get_ports clk] -divide_by 2 [get_pins cg_g/GCLK]
set_clock_groups -asynchronous -group {clk clk_g} -group clk_b
set_case_analysis 0 [get_pins u_mux/A2]
set_case_analysis 1 [get_pins u_mux/B2]
set_input_delay 50 -clock clk [get_ports {din scan_en test_mode}]
set_input_delay 50 -clock clk_b [get_ports din_b]
