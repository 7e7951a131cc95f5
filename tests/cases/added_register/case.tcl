netlist::design added_register 260 120
netlist::input clk test_mode din
netlist::mode func func.sdc

foreach name {r h} y {30 80} {
  netlist::enable_register en_${name}_reg en_$name [list 128 $y]
  netlist::gate cg_$name en_$name gclk_$name [list 130 $y]
  netlist::cluster [netlist::ring $name 16 gclk_$name] [list 20 [expr {$y + 2}]]
  netlist::cluster [netlist::ring $name 16 gclk_$name 16] [list 220 [expr {$y + 2}]]
}

# The drop adds r_32 under the first gate, and adds h_32 and removes h_31
# under the second.
if {$variant eq "drop"} {
  netlist::cell DFFHQNx1 r_32 {CLK gclk_r D r_q31 QN r_q32} {228 36}
  netlist::remove h_31
  netlist::connect h_16 D h_q30
  netlist::cell DFFHQNx1 h_32 {CLK gclk_h D h_q30 QN h_q32} {228 86}
  set renamed [netlist::rename]
}
