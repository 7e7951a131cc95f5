# port budgets count from the built tree, so the constraints are read again here
set ::clock_tree_built 1
read_sdc $::env(MEMCTL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
