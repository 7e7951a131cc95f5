# the generated clock and the test-mode case value are defined on these buffers, so buffer removal must keep them
set_dont_touch [get_cells {u_clocks.u_half_buf u_clocks.u_phy_mux_select}]
