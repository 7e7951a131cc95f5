netlist::design ihp_small 400 300 ihp
netlist::input clk rst_n test_mode din
netlist::mode func func.sdc

# ungated registers of the root
netlist::cluster [netlist::ring u 8 clk] {40 20}

# a compact bank under a gate with a scan enable
netlist::enable_register en_a_reg en_a {40 60}
netlist::gate cg_a en_a gclk_a {60 60}
netlist::cluster [netlist::ring a 8 gclk_a] {40 68}

# a plain gate whose bank is split 250 um apart
netlist::enable_register en_b_reg en_b {180 120}
netlist::gate cg_b en_b gclk_b {200 120} clk ""
netlist::cluster [netlist::ring b 8 gclk_b] {20 128}
netlist::cluster [netlist::ring b 8 gclk_b 8] {300 128}

# a wide plain gate
netlist::enable_register en_c_reg en_c {180 200}
netlist::gate cg_c en_c gclk_c {200 200} clk ""
netlist::cluster [netlist::ring c 16 gclk_c] {180 208}

# a gate far from its enable register, with half of its bank beside it
netlist::enable_register en_d_reg en_d {30 250}
netlist::gate cg_d en_d gclk_d {330 250}
netlist::cluster [netlist::ring d 4 gclk_d] {310 258}
netlist::cluster [netlist::ring d 4 gclk_d 4] {40 258}
