netlist::design polarity 200 80
netlist::input clk test_mode din
netlist::mode func func.sdc

netlist::enable_register en_p_reg en_p {100 40}

# the first gate clocks inv_r on the falling edge, far away among the
# registers of the second gate, which is in the same merge group
netlist::gate cg_1 en_p gclk_1 {30 40}
netlist::cluster [netlist::ring p1 8 gclk_1] {26 42}
netlist::cell INVx1 u_ck_inv {A gclk_1 Y gclk_1_n} {32 38}
netlist::cell DFFHQNx1 inv_r {CLK gclk_1_n D p2_q0 QN inv_q} {171 44}

netlist::gate cg_2 en_p gclk_2 {170 40}
netlist::cluster [netlist::ring p2 8 gclk_2] {166 42}
