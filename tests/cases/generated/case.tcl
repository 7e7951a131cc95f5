netlist::design generated 260 160
netlist::input clk test_mode din
netlist::mode func func.sdc

# four gates with the halves of their banks 200 um apart; the constraints
# name the first three
set row 20
foreach name {h e n free} {
  netlist::enable_register en_${name}_reg en_$name [list 128 $row]
  netlist::gate cg_$name en_$name gclk_$name [list 130 $row]
  set bank [netlist::ring $name 16 gclk_$name]
  netlist::cluster [lrange $bank 0 7] [list 20 [expr {$row + 2}]]
  netlist::cluster [lrange $bank 8 15] [list 234 [expr {$row + 2}]]
  incr row 36
}
