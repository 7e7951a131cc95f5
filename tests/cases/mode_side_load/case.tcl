netlist::design mode_side_load 240 100
netlist::input clk test_mode din
netlist::mode func func.sdc
netlist::mode test test.sdc

netlist::enable_register en_w_reg en_w {28 50}
netlist::gate cg_w en_w gclk_w {30 50}
netlist::cluster [netlist::ring w 8 gclk_w] {26 52}

netlist::enable_register en_e_reg en_e {208 50}
netlist::gate cg_e en_e gclk_e {210 50}
netlist::cluster [netlist::ring e 8 gclk_e] {206 52}

# A weak inverter drives the D pin of mover, far from its gate, and a buffer
# chain to side, a debug register that only test mode times.
netlist::cell DFFHQNx1 src {CLK clk D din QN src_q} {114 70}
netlist::cell INVx1 drive {A src_q Y shared} {117 70}
netlist::cell DFFHQNx1 mover {CLK gclk_e D shared QN mover_q} {120 70}
netlist::cell DFFHQNx1 mover_load {CLK clk D mover_q QN mover_load_q} {124 70}
set previous shared
for {set i 1} {$i <= 6} {incr i} {
  netlist::cell BUFx2 chain_$i [list A $previous Y chain_q$i] [list [expr {116 + 2 * $i}] 72]
  set previous chain_q$i
}
netlist::cell DFFHQNx1 side [list CLK clk D $previous QN side_q] {130 72}
