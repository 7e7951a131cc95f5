netlist::design ihp_one_count 400 300 ihp
netlist::input clk rst_n din
netlist::mode func func.sdc

netlist::cluster [netlist::ring u 8 clk] {40 20}

# three plain gates of eight registers each, so every subtree has one sink
# count, with spreads from compact to split
netlist::enable_register en_a_reg en_a {40 60}
netlist::gate cg_a en_a gclk_a {60 60} clk ""
netlist::cluster [netlist::ring a 8 gclk_a] {40 68}

netlist::enable_register en_b_reg en_b {180 120}
netlist::gate cg_b en_b gclk_b {200 120} clk ""
netlist::cluster [netlist::ring b 4 gclk_b] {120 128}
netlist::cluster [netlist::ring b 4 gclk_b 4] {240 128}

netlist::enable_register en_c_reg en_c {180 200}
netlist::gate cg_c en_c gclk_c {200 200} clk ""
netlist::cluster [netlist::ring c 4 gclk_c] {20 208}
netlist::cluster [netlist::ring c 4 gclk_c 4] {320 250}
