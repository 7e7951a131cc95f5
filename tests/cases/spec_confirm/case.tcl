netlist::design spec_confirm 260 200
netlist::input clk clk_b test_mode din din_b din_q
netlist::mode func func.sdc

# eight gates on one enable, four registers each, over one area
netlist::enable_register en_m_reg en_m {58 150}
for {set i 1} {$i <= 8} {incr i} {
  netlist::gate cg_m$i en_m gclk_m$i [list 60 [expr {150 + $i * 0.54}]]
  netlist::cluster [netlist::ring m$i 4 gclk_m$i] [list [expr {64 + ($i % 4) * 9}] [expr {150 + ($i / 4) * 4}]] 2
}

# two gates whose banks each straddle both ends
netlist::enable_register en_r_reg en_r {130 40}
netlist::gate cg_r1 en_r gclk_r1 {40 40}
netlist::gate cg_r2 en_r gclk_r2 {220 40}
set west [netlist::ring r1 8 gclk_r1]
set east [netlist::ring r2 8 gclk_r2]
netlist::cluster [concat [lrange $west 0 5] [lrange $east 6 7]] {36 44}
netlist::cluster [concat [lrange $east 0 5] [lrange $west 6 7]] {216 44}

# a compact gate left alone, with paths to and from ungated registers
netlist::enable_register en_l_reg en_l {128 100}
netlist::gate cg_l en_l gclk_l {130 100}
netlist::cluster [netlist::ring l 8 gclk_l] {132 102}
netlist::cell DFFHQNx1 l_launch {CLK gclk_l D din QN ll_0} {134 104}
netlist::cell DFFHQNx1 u_launch {CLK clk D din QN ul_0} {150 110}
for {set i 1} {$i <= 8} {incr i} {
  netlist::cell AND2x2 u_ll_$i [list A ll_[expr {$i - 1}] B ll_0 Y ll_$i] [list [expr {136 + $i}] 106]
  netlist::cell AND2x2 u_ul_$i [list A ul_[expr {$i - 1}] B ul_0 Y ul_$i] [list [expr {150 + $i}] 112]
}
netlist::cell DFFHQNx1 u_cap {CLK clk D ll_8 QN u_cap_q} {146 106}
netlist::cell DFFHQNx1 l_cap {CLK gclk_l D ul_8 QN l_cap_q} {136 104}

# an ungated register that captures an input
for {set i 1} {$i <= 16} {incr i} {
  netlist::cell AND2x2 u_in_$i [list A [expr {$i == 1 ? "din_q" : "in_[expr {$i - 1}]"}] B din_q Y in_$i] \
    [list [expr {100 + $i % 8}] [expr {120 + ($i / 8) * 0.54}]]
}
netlist::cell DFFHQNx1 u_in {CLK clk D in_16 QN u_in_q} {108 121}

# a small second domain: four gates on one enable around ungated registers
netlist::enable_register en_b_reg en_b {198 150} din_b clk_b
foreach i {1 2 3 4} x {180 220 180 220} y {130 130 170 170} {
  netlist::gate cg_b$i en_b gclk_b$i [list $x $y] clk_b
  netlist::cluster [netlist::ring b$i 4 gclk_b$i] [list [expr {$x + 2}] [expr {$y + 2}]] 2
}
netlist::cluster [netlist::ring ub 8 clk_b] {196 152} 4
