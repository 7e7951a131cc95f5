netlist::design bypass 160 100
netlist::input clk test_mode din
netlist::mode func func.sdc
netlist::mode test test.sdc

# a gate with direct registers and a bypass mux for the rest
netlist::enable_register en_x_reg en_x {78 50}
netlist::gate cg_x en_x gclk_x {30 50}
netlist::cluster [netlist::ring x 4 gclk_x] {26 52}
netlist::cell INVx1 u_select_inv {A test_mode Y test_mode_n} {32 56}
netlist::cell AO22x1 u_mux {A1 gclk_x A2 test_mode_n B1 clk B2 test_mode Y clk_y} {34 56}
netlist::cluster [netlist::ring y 8 clk_y] {126 52}

# a gate of the same merge group next to the bypassed registers
netlist::gate cg_z en_x gclk_z {124 50}
netlist::cluster [netlist::ring z 8 gclk_z] {126 56}
