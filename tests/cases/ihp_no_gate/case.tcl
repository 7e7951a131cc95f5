netlist::design ihp_no_gate 160 120 ihp
netlist::input clk rst_n din
netlist::mode func func.sdc

# registers and a clock buffer, read against the library set of this folder
netlist::cell buf_8 u_clock_buffer {A clk X clk_buffered} {20 20}
netlist::cluster [netlist::ring u 8 clk_buffered] {20 30}
netlist::cluster [netlist::ring v 4 clk] {90 70}
