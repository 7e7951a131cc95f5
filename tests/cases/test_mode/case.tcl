netlist::design test_mode 120 80
netlist::input clk test_mode din
netlist::mode func func.sdc
netlist::mode test test.sdc
netlist::mode test_held test_held.sdc

netlist::enable_register en_a_reg en_a {30 40}
netlist::gate cg_a en_a gclk_a {32 40}
netlist::cluster [netlist::ring a 8 gclk_a] {20 42}

netlist::enable_register en_b_reg en_b {80 40}
netlist::gate cg_b en_b gclk_b {82 40}
netlist::cluster [netlist::ring b 8 gclk_b] {86 42}

# a gate whose registers are bypassed by a clock mux in test mode
netlist::enable_register en_p_reg en_p {56 20}
netlist::gate cg_p en_p gclk_p {58 20}
netlist::cell INVx1 u_select_inv {A test_mode Y test_mode_n} {60 18}
netlist::cell AO22x1 u_clock_mux {A1 gclk_p A2 test_mode_n B1 clk B2 test_mode Y clk_p} {60 20}
netlist::cluster [netlist::ring p 4 clk_p] {62 22}
