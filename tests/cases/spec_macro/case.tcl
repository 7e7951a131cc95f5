netlist::design spec_macro 260 180
netlist::input clk test_mode din
netlist::mode func func.sdc

# both enables start at one register, so the launch clock is common
netlist::cell DFFHQNx1 en_src {CLK clk D din QN en_src_q} {120 80}
foreach name {w c} x {112 140} {
  for {set i 1} {$i <= 6} {incr i} {
    set from [expr {$i == 1 ? "en_src_q" : "en_${name}_[expr {$i - 1}]"}]
    netlist::cell AND2x2 u_${name}_$i [list A $from B en_src_q Y en_${name}_$i] [list [expr {$x + $i}] 82]
  }
}

# the gate at the SRAM clock pin, whose registers are spread over the block
netlist::gate cg_w en_w_6 gclk_w {116 86}
netlist::cell fakeram7_256x32 u_ram_w {clk gclk_w} {120 90}
set bank [netlist::ring w 24 gclk_w]
netlist::cluster [lrange $bank 0 7] {20 20}
netlist::cluster [lrange $bank 8 15] {230 20}
netlist::cluster [lrange $bank 16 23] {20 160}

# free gates of several sizes for the latency fit
netlist::gate cg_c en_c_6 gclk_c {146 80}
netlist::cluster [netlist::ring c 8 gclk_c] {148 82}
netlist::enable_register en_d_reg en_d {78 60}
netlist::gate cg_d en_d gclk_d {80 60}
set bank [netlist::ring d 16 gclk_d]
netlist::cluster [lrange $bank 0 7] {60 62}
netlist::cluster [lrange $bank 8 15] {100 62}
netlist::enable_register en_f_reg en_f {198 130}
netlist::gate cg_f en_f gclk_f {200 130}
netlist::cluster [netlist::ring f 4 gclk_f] {202 132}
