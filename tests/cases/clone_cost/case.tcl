netlist::design clone_cost 260 120
netlist::input clk test_mode din
netlist::mode func func.sdc

# halves 30 um apart: a clone saves less gated wire than its CK pin costs
netlist::enable_register en_n_reg en_n {100 30}
netlist::gate cg_n en_n gclk_n {102 32}
set bank [netlist::ring n 16 gclk_n]
netlist::cluster [lrange $bank 0 7] {81 32}
netlist::cluster [lrange $bank 8 15] {117 32}

# halves 200 um apart: a clone pays
netlist::enable_register en_f_reg en_f {128 90}
netlist::gate cg_f en_f gclk_f {130 90}
set bank [netlist::ring f 16 gclk_f]
netlist::cluster [lrange $bank 0 7] {20 90}
netlist::cluster [lrange $bank 8 15] {234 90}
