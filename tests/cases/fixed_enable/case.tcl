netlist::design fixed_enable 260 140
netlist::input clk test_mode din
netlist::mode func func.sdc

# an SRAM gate whose enable comes from the far corner, which a move would fix
netlist::enable_register en_far_reg en_far {230 20}
netlist::gate cg_far en_far gclk_far {30 60}
netlist::cell fakeram7_256x32 u_ram_far {clk gclk_far} {40 40}

# an SRAM gate at the end of a long chain of logic, everything close by
netlist::enable_register en_chain_reg en_chain0 {150 30}
for {set i 1} {$i <= 28} {incr i} {
  netlist::cell AND2x2 chain_$i [list A en_chain[expr {$i - 1}] B chain_q Y en_chain$i] \
    [list [expr {150 + ($i % 7) * 1.0}] [expr {32 + ($i / 7) * 0.54}]]
}
netlist::cell DFFHQNx1 chain_src {CLK clk D din QN chain_q} {148 32}
netlist::gate cg_chain en_chain28 gclk_chain {160 40}
netlist::cell fakeram7_256x32 u_ram_chain {clk gclk_chain} {170 40}

# registers on the root, so the root has a spread of its own
netlist::cluster [netlist::ring r 8 clk] {100 100}
