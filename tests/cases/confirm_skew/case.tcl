netlist::design confirm_skew 160 120
netlist::input clk clk_p test_mode din
netlist::mode func func.sdc

# the main clock's banks
netlist::enable_register en_reg en {80 60}
foreach {index x y} {0 20 20  1 110 20  2 20 95  3 110 95} {
  netlist::gate cg_$index en gclk_$index [list [expr {$x + 2}] [expr {$y - 3}]]
  netlist::cluster [netlist::ring b$index 8 gclk_$index] [list $x $y]
}

# four read-data banks of clk_p on one enable, and ungated registers of clk_p
netlist::enable_register rd_en_reg rd_en {70 50} din clk_p
foreach {index x y} {0 30 30  1 120 30  2 30 85  3 120 85} {
  netlist::gate rd_cg_$index rd_en rd_gclk_$index [list [expr {$x + 2}] [expr {$y - 3}]] clk_p
  netlist::cluster [netlist::ring rd$index 12 rd_gclk_$index] [list $x $y]
}
netlist::cluster [netlist::ring p 8 clk_p] {70 60}
