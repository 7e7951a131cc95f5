# supplies of the dont_touch cells
# global_connect passes over dont_touch instances, so these two are released for it and held again
set held [get_cells {u_clocks.u_half_buf u_clocks.u_phy_mux_select}]
unset_dont_touch $held
global_connect
set_dont_touch $held
