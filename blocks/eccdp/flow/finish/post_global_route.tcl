# test-enable tree against routed load
# The functional constraints hold test_mode at 0, so the stock repair of this stage passes over the
# test-enable tree that repair_design built at placement from estimated wires. The input is released
# here, the stock repair runs again on the global routes with a margin for the detailed routes, and
# the case value is set again before the stage writes its database and constraints.
unset_case_analysis [get_ports test_mode]
unset_dont_touch [get_cells u_clocks.u_mem_mux_select]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose -slew_margin 15 -cap_margin 10
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_enable_repair.rpt
set_dont_touch [get_cells u_clocks.u_mem_mux_select]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# hold at the SRAM inputs against routed load
# The stock repair of this stage reads hold from global-route parasitics. On the first routed
# baseline the SRAM inputs lost a median 0.063 ns and at most 0.178 ns of hold slack from there to
# sign-off's extraction at the slow corner: the global routes read the wire capacitance of a
# sampled seventh of the signal nets 29% above the extraction in sum (25% the median net), so data arrives early once
# routed, and the SRAM's hold time rises as the data slew sharpens. With the stock margin alone one
# data input missed hold by 0.020 ns. This pass repairs hold once more with 0.15 ns more clock
# uncertainty at the SRAM clock pins only, and takes it off again before the stage writes its
# constraints.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] -filter "name == A_CLK"]
if {[llength $sram_clock_pins] == 0} {
  error "post_global_route: no SRAM clock pin found"
}
set_clock_uncertainty -hold 0.18 $sram_clock_pins
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram_hold_repair.rpt
unset_clock_uncertainty -hold $sram_clock_pins
estimate_parasitics -global_routing
