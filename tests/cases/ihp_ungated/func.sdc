# functional mode, times in ns as the IHP Liberty gives them
set clk_period 1.0

create_clock -name clk -period $clk_period [get_ports clk]
set_input_delay [expr $clk_period * 0.2] -clock clk [get_ports {din rst_n}]
