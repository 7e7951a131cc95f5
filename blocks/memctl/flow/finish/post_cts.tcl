# test-mode input of the phy clock mux back on the clock port's net (pre_cts.tcl)
$::phy_mux_test_input connect [[[ord::get_db_block] findBTerm clk_ctl] getNet]
# port budgets count from the built tree, so the constraints are read again here
set ::clock_tree_built 1
read_sdc $::env(MEMCTL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
