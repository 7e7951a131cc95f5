source /opt/signoff/sdc.tcl

create_clock -name clk_a -period 1200 [get_ports clk_a]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode selects clk_a at u_clk_mux. The case is set on the mux's select pins, not on the test_mode port,
# because an ICG whose SE is held at 1 passes no rising edge in OpenSTA and its registers would go untimed.
set_case_analysis 0 [get_pins u_clk_mux/A2]
set_case_analysis 1 [get_pins u_clk_mux/B2]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_max_fanout 32 [current_design]

# clk_a interface, which carries both domains in test mode
set a_clock [at_mean_arrival clk_a]
set inputs [get_ports {rst_n b_rst_n test_mode a_valid a_data[*] b_valid b_data[*]}]
set_input_delay {*}$a_clock -max 240 $inputs
set_input_delay {*}$a_clock -min 0 $inputs
set_output_delay {*}$a_clock -max 240 [get_ports {a_sum[*] b_sum[*]}]
set_output_delay {*}$a_clock -min 0 [get_ports {a_sum[*] b_sum[*]}]
