netlist::design banks 260 220
netlist::input clk test_mode din
netlist::mode func func.sdc

# clone: one gate between two distant halves of its bank
netlist::enable_register en_c_reg en_c {128 110}
netlist::gate cg_c en_c gclk_c {130 110}
set bank [netlist::ring c 32 gclk_c]
netlist::cluster [lrange $bank 0 15] {20 100}
netlist::cluster [lrange $bank 16 31] {230 100}

# merge: two gates on one enable over one small area
netlist::enable_register en_m_reg en_m {58 180}
netlist::gate cg_m1 en_m gclk_m1 {60 182}
netlist::gate cg_m2 en_m gclk_m2 {60 184}
set first [netlist::ring m1 4 gclk_m1]
set second [netlist::ring m2 4 gclk_m2]
netlist::cluster [concat $first $second] {64 182} 2

# regroup: two gates whose banks each straddle both ends
netlist::enable_register en_r_reg en_r {130 40}
netlist::gate cg_r1 en_r gclk_r1 {40 40}
netlist::gate cg_r2 en_r gclk_r2 {220 40}
set west [netlist::ring r1 8 gclk_r1]
set east [netlist::ring r2 8 gclk_r2]
netlist::cluster [concat [lrange $west 0 5] [lrange $east 6 7]] {36 44}
netlist::cluster [concat [lrange $east 0 5] [lrange $west 6 7]] {216 44}

# move: a gate far from its bank and from its enable driver
netlist::enable_register en_v_reg en_v {198 160}
netlist::gate cg_v en_v gclk_v {30 160}
netlist::cluster [netlist::ring v 8 gclk_v] {200 162}

if {$variant eq "drop"} {
  set renamed [netlist::rename]
}
