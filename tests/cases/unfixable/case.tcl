netlist::design unfixable 260 140
netlist::input clk test_mode din
netlist::mode func func.sdc

# an enable that fails only for the wire to a gate between distant halves
netlist::enable_register en_w_reg en_w {20 20}
netlist::gate cg_w en_w gclk_w {130 70}
netlist::cluster [netlist::ring w 8 gclk_w] {40 110}
netlist::cluster [netlist::ring w 8 gclk_w 8] {220 110}

# an enable at the end of a long chain of logic, everything close by
netlist::enable_register en_u_reg en_u0 {200 30}
for {set i 1} {$i <= 28} {incr i} {
  netlist::cell AND2x2 u_chain_$i [list A en_u[expr {$i - 1}] B en_u_reg_q Y en_u$i] \
    [list [expr {200 + ($i % 7) * 1.0}] [expr {32 + ($i / 7) * 0.54}]]
}
netlist::cell DFFHQNx1 en_u_src {CLK clk D din QN en_u_reg_q} {198 32}
netlist::gate cg_u en_u28 gclk_u {210 30}
netlist::cluster [netlist::ring u 8 gclk_u] {212 32}
