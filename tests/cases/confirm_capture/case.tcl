netlist::design confirm_capture 200 120
netlist::input clk test_mode din
netlist::mode func func.sdc

# six banks on one enable, spread over the die
netlist::enable_register en_reg en {100 56}
foreach {index x y} {0 20 20  1 90 20  2 160 20  3 20 95  4 90 95  5 160 95} {
  netlist::gate cg_$index en gclk_$index [list [expr {$x + 2}] [expr {$y - 3}]]
  netlist::cluster [netlist::ring b$index 8 gclk_$index] [list $x $y]
}

# a bank on its own enable, which no edit touches
netlist::enable_register en_x_reg en_x {130 56}
netlist::gate cg_x en_x gclk_x {132 53}
netlist::cluster [netlist::ring x 8 gclk_x] {130 50}

proc chain {name clock from to} {
  netlist::cell DFFHQNx1 launch_$name [list CLK $clock D din QN ${name}_q0] $from
  set previous ${name}_q0
  lassign $from x0 y0
  lassign $to x1 y1
  for {set i 1} {$i <= 8} {incr i} {
    netlist::cell BUFx2 ${name}_hop$i [list A $previous Y ${name}_q$i] \
      [list [expr {$x0 + ($x1 - $x0) * $i / 9.0}] [expr {$y0 + ($y1 - $y0) * $i / 9.0}]]
    set previous ${name}_q$i
  }
  netlist::cell DFFHQNx1 capture_$name [list CLK clk D $previous QN capture_${name}_q] $to
}
chain a gclk_2 {166 20} {100 60}
chain b gclk_x {136 50} {104 64}
chain c clk {40 60} {96 64}
