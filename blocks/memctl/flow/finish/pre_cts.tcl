# test-mode input of the phy clock mux off the tree
# The builder would reach u_clocks.u_phy_mux/A1 from a leaf of clk_ctl through a chain of delay
# buffers, which in test mode clocks the phy registers about 0.6 ns after the controller registers.
# The pin is taken off clk_ctl for the tree and joined to the clock port's net after it, so in test
# mode the phy tree starts at the root, where its own delay buffers keep it level with clk_ctl's.
set ::phy_mux_test_input [[[ord::get_db_block] findInst u_clocks.u_phy_mux] findITerm A1]
$::phy_mux_test_input disconnect
