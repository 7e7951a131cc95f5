netlist::design parents 200 120
netlist::input clk test_mode din
netlist::mode func func.sdc

# queue gates and the shared strobe
netlist::enable_register active_0_reg active_0 {98 60}
netlist::enable_register active_1_reg active_1 {98 64}
netlist::enable_register push_reg push {100 62}
netlist::gate cg_q0 active_0 gclk_q0 {100 58}
netlist::gate cg_q1 active_1 gclk_q1 {100 66}

# inner gates, one at each end, each with registers at both ends
netlist::gate cg_i0 push gclk_i0 {30 60} gclk_q0
netlist::gate cg_i1 push gclk_i1 {170 60} gclk_q1
set first [netlist::ring q0 8 gclk_i0]
set second [netlist::ring q1 8 gclk_i1]
netlist::cluster [concat [lrange $first 0 3] [lrange $second 0 3]] {26 62}
netlist::cluster [concat [lrange $first 4 7] [lrange $second 4 7]] {166 62}
