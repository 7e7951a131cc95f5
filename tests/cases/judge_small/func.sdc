source /opt/signoff/sdc.tcl

create_clock -name clk_a -period 1200 [get_ports clk_a]
create_clock -name clk_b -period 1500 [get_ports clk_b]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds test_mode low, so every gate is controlled by its enable and u_clk_mux passes clk_b
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_max_fanout 32 [current_design]

# clk_a interface
set a_clock [at_mean_arrival clk_a]
set a_inputs [get_ports {rst_n a_valid a_data[*]}]
set_input_delay {*}$a_clock -max 240 $a_inputs
set_input_delay {*}$a_clock -min 0 $a_inputs
set_output_delay {*}$a_clock -max 240 [get_ports {a_sum[*]}]
set_output_delay {*}$a_clock -min 0 [get_ports {a_sum[*]}]

# clk_b interface
set b_clock [at_mean_arrival clk_b]
set b_inputs [get_ports {b_rst_n b_valid b_data[*]}]
set_input_delay {*}$b_clock -max 300 $b_inputs
set_input_delay {*}$b_clock -min 0 $b_inputs
set_output_delay {*}$b_clock -max 300 [get_ports {b_sum[*]}]
set_output_delay {*}$b_clock -min 0 [get_ports {b_sum[*]}]
