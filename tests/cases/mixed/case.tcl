netlist::design mixed 300 220
netlist::input clk clk_b test_mode scan_en din din_b
netlist::mode func func.sdc
netlist::mode test test.sdc

# two gates on one enable over one area, and a third whose test enable is live
netlist::enable_register en_ab_reg en_ab {26 20}
netlist::gate cg_a en_ab gclk_a {28 20}
netlist::gate cg_b en_ab gclk_b {28 22}
netlist::cluster [concat [netlist::ring a 4 gclk_a] [netlist::ring b 4 gclk_b]] {32 20} 2
netlist::gate cg_t en_ab gclk_t {28 26} clk scan_en
netlist::cluster [netlist::ring t 4 gclk_t] {32 26}

# gates whose banks are split 240 um apart: free, kept by option, dont-touch
foreach name {c k d} y {40 60 80} {
  netlist::enable_register en_${name}_reg en_$name [list 148 $y]
  netlist::gate cg_$name en_$name gclk_$name [list 150 $y]
  netlist::cluster [netlist::ring $name 8 gclk_$name] [list 20 [expr {$y + 2}]]
  netlist::cluster [netlist::ring $name 8 gclk_$name 8] [list 260 [expr {$y + 2}]]
}

# a synchronizer from clk_b under its own gate
netlist::cell DFFHQNx1 xb {CLK clk_b D din_b QN xb_q} {60 100}
netlist::enable_register en_s_reg en_s {148 100}
netlist::gate cg_s en_s gclk_s {150 100}
netlist::cell DFFHQNx1 s1 {CLK gclk_s D xb_q QN s1_q} {64 100}
netlist::cell DFFHQNx1 s2 {CLK gclk_s D s1_q QN s2_q} {68 100}
netlist::cluster [netlist::ring o 8 gclk_s] {240 102}

# a gate that clocks an SRAM
netlist::enable_register en_m_reg en_m {196 120}
netlist::gate cg_m en_m gclk_m {198 120}
netlist::cell fakeram7_256x32 u_ram {clk gclk_m} {210 120}
netlist::cluster [netlist::ring mr 4 gclk_m] {60 122}

# a gate whose output carries a generated clock
netlist::enable_register en_g_reg en_g {148 170}
netlist::gate cg_g en_g gclk_g {150 170}
netlist::cluster [netlist::ring g 4 gclk_g] {20 172}
netlist::cluster [netlist::ring g 4 gclk_g 4] {180 172}

# a gate bypassed by a clock mux in test mode
netlist::enable_register en_p_reg en_p {98 190}
netlist::gate cg_p en_p gclk_p {100 190}
netlist::cell INVx1 u_select_inv {A test_mode Y test_mode_n} {102 188}
netlist::cell AO22x1 u_mux {A1 gclk_p A2 test_mode_n B1 clk B2 test_mode Y clk_py} {104 190}
netlist::cluster [netlist::ring py 4 clk_py] {106 192}

# a gate of the second clock
netlist::enable_register en_x_reg en_x {98 200} din_b clk_b
netlist::gate cg_x en_x gclk_x {100 200} clk_b
netlist::cluster [netlist::ring x 4 gclk_x] {104 202}

# a compact single gate, inside its bank, whose enable goes through an OA
# cell
netlist::enable_register en_l_reg en_l0 {37 10.27}
netlist::cell OA21x2 u_oa {A1 en_l0 A2 din B din Y en_l} {39.5 10.27}
netlist::gate cg_l en_l gclk_l {34 10.27}
netlist::cluster [netlist::ring l 8 gclk_l] {32 10}

# one merge group whose two compact banks are 200 um apart
netlist::enable_register en_n_reg en_n {130 140}
netlist::gate cg_n1 en_n gclk_n1 {33 140.27}
netlist::cluster [netlist::ring n1 4 gclk_n1] {32 140} 2
netlist::gate cg_n2 en_n gclk_n2 {233 140.27}
netlist::cluster [netlist::ring n2 4 gclk_n2] {232 140} 2
