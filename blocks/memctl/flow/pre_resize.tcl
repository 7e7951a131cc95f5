# test enable tree
# buffer_ports and repair_design pass over an input held by case analysis, so test_mode is released
# here and its gate loads get a first buffer, from which repair_design builds the tree
# the dont_touch mux select stays on the port
unset_case_analysis [get_ports test_mode]
set test_loads {}
foreach pin [get_pins -of_objects [get_nets test_mode] -filter "direction == input"] {
  if {[get_full_name $pin] ne "u_clocks.u_phy_mux_select/A"} {
    lappend test_loads $pin
  }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $test_loads -buffer_name test_mode_buffer \
  -net_name test_mode_buffered
