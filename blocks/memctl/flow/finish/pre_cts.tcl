# test-mode input of the phy clock mux off the tree
# The builder would reach u_clocks.u_phy_mux/A1 from a leaf of clk_ctl through a chain of delay
# buffers, which in test mode clocks the phy registers about 0.6 ns after the controller registers.
# The pin is taken off clk_ctl for the tree and joined to the clock port's net as soon as the tree is
# built, so in test mode the phy tree starts at the root, where its own delay buffers keep it level
# with clk_ctl's. Every script that sources this step ahead of clock_tree_synthesis, the flow's tree
# stage and the tool's trial trees alike, gets the pin back with the tree.
proc memctl_phy_mux_test_input_reconnect {args} {
  trace remove execution clock_tree_synthesis leave memctl_phy_mux_test_input_reconnect
  set block [ord::get_db_block]
  [[$block findInst u_clocks.u_phy_mux] findITerm A1] connect [[$block findBTerm clk_ctl] getNet]
}
[[[ord::get_db_block] findInst u_clocks.u_phy_mux] findITerm A1] disconnect
trace add execution clock_tree_synthesis leave memctl_phy_mux_test_input_reconnect
