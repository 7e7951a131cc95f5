set_dont_touch [get_cells u_clocks.u_phy_mux_select]
