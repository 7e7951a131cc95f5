netlist::design sync 220 100
netlist::input clk clk_b test_mode din din_b async_in rst_async_n
netlist::mode func func.sdc

netlist::cell TIEHIx1 u_tie_hi {H one} {100 10}
netlist::cell DFFHQNx1 xb {CLK clk_b D din_b QN xb_q} {110 80}

# module gate: a three-stage synchronizer from clk_b, a two-stage one from
# a port, and the module's own bank, spread away from the gate
netlist::enable_register en_s_reg en_s {28 50}
netlist::gate cg_s en_s gclk_s {30 50}
netlist::cell DFFHQNx1 s1 {CLK gclk_s D xb_q QN s1_q} {120 80}
netlist::cell DFFHQNx1 s2 {CLK gclk_s D s1_q QN s2_q} {124 80}
netlist::cell DFFHQNx1 s3 {CLK gclk_s D s2_q QN s3_q} {128 80}
netlist::cell DFFHQNx1 p1 {CLK gclk_s D async_in QN p1_q} {120 84}
netlist::cell DFFHQNx1 p2 {CLK gclk_s D p1_q QN p2_q} {124 84}
netlist::cell AND2x2 u_use {A s3_q B p2_q Y use} {132 80}
set bank [netlist::ring m 8 gclk_s]
netlist::connect m_0 D use
netlist::cluster $bank {180 80}

# reset synchronizer: constant D, asynchronous reset from a port
netlist::enable_register en_r_reg en_r {28 20}
netlist::gate cg_r en_r gclk_r {30 20}
netlist::cell DFFASRHQNx1 r1 {CLK gclk_r D one RESETN rst_async_n SETN one QN r1_q} {120 20}
netlist::cell DFFASRHQNx1 r2 {CLK gclk_r D r1_q RESETN rst_async_n SETN one QN r2_q} {124 20}
netlist::cell DFFASRHQNx1 r3 {CLK gclk_r D r2_q RESETN rst_async_n SETN one QN r3_q} {128 20}
set bank [netlist::ring n 8 gclk_r]
netlist::cell AND2x2 u_reset_use {A r3_q B n_q7 Y reset_use} {132 20}
netlist::connect n_0 D reset_use
netlist::cluster $bank {180 20}

# a gate with nothing to hold
netlist::enable_register en_f_reg en_f {100 50}
netlist::gate cg_f en_f gclk_f {102 50}
set bank [netlist::ring f 8 gclk_f]
netlist::cluster [lrange $bank 0 3] {20 52}
netlist::cluster [lrange $bank 4 7] {190 52}

# meta_x is a synchronizer only when the option names it
netlist::enable_register en_x_reg en_x {100 64}
netlist::gate cg_x en_x gclk_x {102 64}
netlist::cluster [netlist::ring x 4 gclk_x] {104 66}
netlist::cell DFFHQNx1 meta_x {CLK gclk_x D x_q3 QN meta_q} {190 66}
