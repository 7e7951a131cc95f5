netlist::design spec_test_mode 260 120
netlist::input clk test_mode din
netlist::mode func func.sdc
netlist::mode test test.sdc

# A gate between the two halves of its bank, whose test enable comes from
# logic that also feeds a register. Only test mode times that logic.
netlist::enable_register en_a_reg en_a {128 40}
netlist::gate cg_a en_a gclk_a {130 40} clk se_a
set bank [netlist::ring a 32 gclk_a]
netlist::cluster [lrange $bank 0 15] {20 40}
netlist::cluster [lrange $bank 16 31] {230 40}

netlist::cell DFFHQNx1 se_src {CLK clk D din QN se_0} {126 42}
for {set i 1} {$i <= 6} {incr i} {
  netlist::cell AND2x2 u_se_$i [list A se_[expr {$i - 1}] B se_0 Y se_$i] [list [expr {126 + $i}] 44]
}
netlist::cell BUFx2 u_se_buf {A se_6 Y se_a} {132 44}
for {set i 7} {$i <= 12} {incr i} {
  netlist::cell AND2x2 u_se_$i [list A [expr {$i == 7 ? "se_a" : "se_[expr {$i - 1}]"}] B se_0 Y se_$i] \
    [list [expr {126 + $i - 6}] 46]
}
netlist::cell DFFHQNx1 se_cap {CLK clk D se_12 QN se_cap_q} {134 46}

# a gate far from its bank and its enable driver, tested through test_mode
netlist::enable_register en_b_reg en_b {198 90}
netlist::gate cg_b en_b gclk_b {30 90}
netlist::cluster [netlist::ring b 8 gclk_b] {200 92}
