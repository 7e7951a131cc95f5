source /opt/signoff/sdc.tcl

if {![info exists eccdp_mode]} {
  set eccdp_mode func
}

set host_period 4.3
set mem_period 6.5

# host clock
# In test mode the tester runs clk_host at the memory period, since the memory domain, the SRAM read
# included, then runs from it. At the host period the scrub decode would miss by more than 1 ns.
set host_clock_period [expr {$eccdp_mode eq "test" ? $mem_period : $host_period}]
create_clock -name clk_host -period $host_clock_period [get_ports clk_host]

# memory clock
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]

# memory clock mux
# test mode sets the mux select alone and leaves test_mode live, so that its paths into the gates'
# test enables stay timed
if {$eccdp_mode eq "test"} {
  set_case_analysis 1 [get_pins u_clocks.u_mem_mux_select/A]
  set mem_master clk_host
  set mem_input A1
} else {
  set_case_analysis 0 [get_ports test_mode]
  set mem_master clk_mem
  set mem_input A0
}

# memory domain clock at the mux output
# one clock name serves the memory domain in both modes, so the crossings keep their bounds in test
# mode, where both trees grow from clk_host
create_generated_clock -name mem_clock -combinational -source [get_pins u_clocks.u_mem_mux/$mem_input] \
  -master_clock $mem_master [get_pins u_clocks.u_mem_mux/X]

set_clock_uncertainty -setup 0.1 [all_clocks]
set_clock_uncertainty -hold 0.03 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# host and memory crossings
# every crossing passes a two-flop synchronizer, a gray-coded fifo or the settings handshake, so only
# its delay is bounded, by the shorter period
set crossing_bound [expr {min($host_period, $mem_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_host] -to [get_clocks mem_clock]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mem_clock] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks mem_clock]
set_false_path -hold -from [get_clocks mem_clock] -to [get_clocks clk_host]

# resets
# each port clears only the first flip-flop of its domain's reset synchronizer, which asserts and
# releases the domain reset at that domain's clock edges
set resets [get_ports {rst_host_n rst_mem_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
set_false_path -hold -from $resets

# test mode
if {$eccdp_mode eq "test"} {
  # test_mode is set before the test clocks start and held for the whole test, so like the resets it
  # is bounded from the port, into the gates of both domains
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}

# electrical limits
# The kit's SRAM Liberty gives A_DOUT no usable capacitance limit, and at sign-off only a limit on the
# design reaches those pins. It is the x1 cells' own 0.3 pF, because the 0.064 pF at which the pin's
# delay tables end would bind every net and the clock tree. The flow holds A_DOUT to 0.064 pF through
# its run-time copies of the SRAM Liberty.
set_max_fanout 8 [current_design]
set_max_capacitance 0.3 [current_design]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
  [get_ports {clk_host clk_mem rst_host_n rst_mem_n test_mode host_req_valid host_req_write host_req_addr*
    host_req_data* host_rsp_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_load 0.01 [all_outputs]

# host and register ports
# the host holds its inputs for a tenth of the period after the clock edge
set host_inputs [get_ports {host_req_valid host_req_write host_req_addr* host_req_data* host_rsp_ready
  cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data* host_rsp_status* cfg_ready
  cfg_rvalid cfg_rdata*}]
set host_clock [at_mean_arrival clk_host]
set_input_delay {*}$host_clock -max [expr {0.25 * $host_clock_period}] $host_inputs
set_input_delay {*}$host_clock -min [expr {0.1 * $host_clock_period}] $host_inputs
set_output_delay {*}$host_clock -max [expr {0.25 * $host_clock_period}] $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs
