netlist::design bins 140 60
netlist::input clk test_mode din
netlist::mode func func.sdc

# A lattice of cells 20 sites wide with gaps of 16 sites, so every bin in
# it has room by area for a gate but no gap wide enough. The gated bank
# takes some of the lattice slots.
set columns 6
set rows 40
set x0 [expr {2.16 + 1600 * 0.054}]
set y0 [expr {2.16 + 60 * 0.27}]
set slots {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend slots [list [expr {$x0 + $column * 36 * 0.054}] [expr {$y0 + $row * 0.27}]]
  }
}
set bank_slots [lrange $slots 110 117]
set filler_slots [concat [lrange $slots 0 109] [lrange $slots 118 end]]

netlist::enable_register en_b_reg en_b [list [expr {$x0 - 6}] [expr {$y0 + 5}]]
netlist::gate cg_b en_b gclk_b {10 30}
foreach register [netlist::ring b 8 gclk_b] at $bank_slots {
  netlist::place $register $at
}
foreach register [netlist::ring fill [llength $filler_slots] clk] at $filler_slots {
  netlist::place $register $at
}
