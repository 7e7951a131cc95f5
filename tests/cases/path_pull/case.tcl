netlist::design path_pull 240 100
netlist::input clk test_mode din
netlist::mode func func.sdc

netlist::enable_register en_w_reg en_w {28 50}
netlist::gate cg_w en_w gclk_w {30 50}
netlist::cluster [netlist::ring w 8 gclk_w] {26 52}

netlist::enable_register en_e_reg en_e {208 50}
netlist::gate cg_e en_e gclk_e {210 50}
netlist::cluster [netlist::ring e 8 gclk_e] {206 52}

# one path between the two gates, far from both: src, s1, s2, dst
netlist::cell DFFHQNx1 src {CLK clk D din QN src_q} {116 70}
netlist::cell DFFHQNx1 s1 {CLK gclk_w D src_q QN s1_q} {119 70}
netlist::cell DFFHQNx1 s2 {CLK gclk_e D s1_q QN s2_q} {122 70}
netlist::cell DFFHQNx1 dst {CLK clk D s2_q QN dst_q} {125 70}
