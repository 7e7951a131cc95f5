# functional mode, times in ps
set clk_period 400
set clk_b_period 500

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_b -period $clk_b_period [get_ports clk_b]
set_clock_groups -asynchronous -group {clk} -group {clk_b}

set_case_analysis 0 [get_ports test_mode]

set_input_delay [expr $clk_period * 0.2] -clock clk [get_ports {rst_n in_valid in_data[*]}]
set_input_delay [expr $clk_b_period * 0.2] -clock clk_b [get_ports in_b]
set_output_delay [expr $clk_period * 0.2] -clock clk [get_ports {out_data[*] out_sync}]

# sram read data arrives about 220 ps after the edge at the slow corner, so its ports get a smaller external budget
set_output_delay [expr $clk_period * 0.05] -clock clk [get_ports {out_ram[*]}]
