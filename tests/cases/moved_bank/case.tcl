netlist::design moved_bank 300 250
netlist::input clk test_mode din
netlist::mode func func.sdc

netlist::enable_register en_k_reg en_k {46 46}
netlist::gate cg_k en_k gclk_k {48 46}
set bank [netlist::ring k 8 gclk_k]
netlist::cell DFFHQNx1 src_k {CLK clk D din QN src_q} {46 52}
netlist::connect k_0 D src_q
netlist::cluster $bank {50 50}

# a bank elsewhere that the drop leaves in place
netlist::enable_register en_w_reg en_w {148 120}
netlist::gate cg_w en_w gclk_w {150 120}
netlist::cluster [netlist::ring w 8 gclk_w] {152 122}

# after the drop the bank and its logic are placed far from (60, 50)
if {$variant eq "drop"} {
  foreach name [concat en_k_reg cg_k src_k] dx {-4 -2 -4} dy {-4 -4 2} {
    netlist::place $name [list [expr {250 + $dx}] [expr {200 + $dy}]]
  }
  netlist::cluster $bank {250 200}
  set renamed [netlist::rename]
}
