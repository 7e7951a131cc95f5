# test-mode hold on the built tree
# Test mode clocks the phy registers from clk_ctl itself, so every path from the controller into the
# phy domain is checked at the same edge there, while the stock repair sees the functional
# constraints alone. The tree stage's database is repaired once more against the test-mode
# constraints and written back in place; its functional constraints file is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
set memctl_mode test
source $::env(MEMCTL_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "test-mode hold before repair"
report_worst_slack -min
report_tns -min
repair_timing_helper -hold

# the hold buffers crowd the phy port's corner, beyond the placer's default reach
detailed_placement -max_displacement {100 40}
check_placement -verbose
estimate_parasitics -placement
puts "test-mode hold after repair"
report_worst_slack -min
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
