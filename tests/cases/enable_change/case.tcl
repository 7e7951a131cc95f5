netlist::design enable_change 120 80
netlist::input clk test_mode test_other din
netlist::mode func func.sdc

foreach leaf {a b c d} x {40 44 40 44} y {30 30 50 50} {
  netlist::enable_register ${leaf}_reg $leaf [list $x $y]
}
netlist::cell DFFHQNx1 t_reg {CLK clk D test_other QN t_q} {48 40}

# two gates on a&b and two on c&d, each pair over one area
foreach gate {1 2 3 4} first {a a c c} second {b b d d} y {30 32 50 52} {
  netlist::cell AND2x2 u_and$gate [list A $first B $second Y en_$gate] [list 50 $y]
  netlist::gate cg_$gate en_$gate gclk_$gate [list 52 $y]
  netlist::cluster [netlist::ring g$gate 8 gclk_$gate] [list 60 $y]
}

# The drop turns the second enable into a|b and gives the fourth gate a
# live test enable. Leaves, master and CK-side driver stay.
if {$variant eq "drop"} {
  netlist::remove u_and2
  netlist::cell OR2x2 u_or2 {A a B b Y en_2} {50 32}
  netlist::connect cg_4 SE test_other
  set renamed [netlist::rename]
}
