netlist::design derate 260 140
netlist::input clk test_mode din
netlist::mode func func.sdc
netlist::mode data data.sdc
netlist::mode derate derate.sdc
netlist::mode cells cells.sdc

# an enable that meets setup on nominal delays with a gate between distant halves
netlist::enable_register en_d_reg en_d {20 20}
netlist::gate cg_d en_d gclk_d {130 70}
netlist::cluster [netlist::ring d 8 gclk_d] {40 110}
netlist::cluster [netlist::ring d 8 gclk_d 8] {220 110}

# an ungated neighbour, so the root has registers of its own
netlist::cluster [netlist::ring r 8 clk] {120 20}
