netlist::design spec_derate 240 80
netlist::input clk test_mode din
netlist::mode func func.sdc
netlist::mode plain plain.sdc

# an enable from a distant register through a chain of logic, to a gate
# that sits inside its compact bank
netlist::cell DFFHQNx1 en_src {CLK clk D din QN en_src_q} {18 42}
netlist::enable_register en_reg en_0 {20 40}
for {set i 1} {$i <= 12} {incr i} {
  netlist::cell AND2x2 u_chain_$i [list A en_[expr {$i - 1}] B en_src_q Y en_$i] \
    [list [expr {20 + ($i % 6) * 1.0}] [expr {42 + ($i / 6) * 0.54}]]
}
netlist::gate cg_e en_12 gclk_e {200 40}
netlist::cluster [netlist::ring e 8 gclk_e] {196 42}

# two more gates, one launching the enable of the other, so that the
# latency fit and the stock tree see more than one gated branch
netlist::enable_register en_l_reg en_l {98 60}
netlist::gate cg_l en_l gclk_l {100 60}
netlist::cluster [netlist::ring l 8 gclk_l] {102 62}
netlist::cell DFFHQNx1 t_src {CLK gclk_l D din QN et_0} {110 62}
for {set i 1} {$i <= 12} {incr i} {
  netlist::cell AND2x2 u_t_$i [list A et_[expr {$i - 1}] B et_0 Y et_$i] \
    [list [expr {112 + ($i % 6) * 1.0}] [expr {62 + ($i / 6) * 0.54}]]
}
netlist::gate cg_t et_12 gclk_t {140 62}
netlist::cluster [netlist::ring t 8 gclk_t] {142 64}
