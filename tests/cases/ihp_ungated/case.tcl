netlist::design ihp_ungated 240 160 ihp
netlist::input clk rst_n din
netlist::mode func func.sdc

# registers of the root alone, with no clock gate in the block
netlist::cluster [netlist::ring u 8 clk] {20 20}
netlist::cluster [netlist::ring v 8 clk] {150 100}
