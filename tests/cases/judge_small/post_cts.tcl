# the port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(JUDGE_SMALL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
