source /opt/signoff/sdc.tcl

if {![info exists memctl_mode]} {
  set memctl_mode func
}

# The RTL revision (doc/memctl.rst, Revision 2): a mode file may set memctl_revision, signoff's
# mode settings and the flow (synth.mk) set MEMCTL_REVISION, and revision 1 is the default. Only
# revision 2 has the write-count bank, so constraints of one revision read on the other's netlist
# stop here instead of timing it with the wrong host period.
if {![info exists memctl_revision]} {
  set memctl_revision [expr {[info exists ::env(MEMCTL_REVISION)] ? $::env(MEMCTL_REVISION) : 1}]
}
if {$memctl_revision ni {1 2}} {
  error "memctl.sdc: no revision $memctl_revision, only 1 and 2"
}
if {([llength [get_cells -quiet u_write_count*]] > 0) != ($memctl_revision == 2)} {
  error "memctl.sdc: the constraints of revision $memctl_revision are read on a netlist of the other revision"
}

# Revision 2's host period is chosen from its own placements, as revision 1's was
# (runs/memctl-drop-start.md).
set ctl_period 2720
set host_period [dict get {1 950 2 949} $memctl_revision]

# controller clock
create_clock -name clk_ctl -period $ctl_period [get_ports clk_ctl]

# half-rate clock
# defined on the buffer after the divider register, because the tree builder stops on a clock defined at a register output
create_generated_clock -name clk_half -source [get_ports clk_ctl] -divide_by 2 \
  [get_pins u_clocks.u_half_buf/Y]

# phy clock mux
# test mode sets the mux select alone and leaves test_mode live on the gates, because the timer passes no edge through a gate whose test enable is held at 1
if {$memctl_mode eq "test"} {
  set_case_analysis 1 [get_pins u_clocks.u_phy_mux_select/A]
  set phy_master clk_ctl
  set phy_input A1
} else {
  set_case_analysis 0 [get_ports test_mode]
  set phy_master clk_half
  set phy_input B1
}

# phy clock at the mux output
# without a clock of its own here the timer traces the divided clock's latency through the mux select, and hold repair chases a skew that the layout does not have
create_generated_clock -name clk_phy -combinational -source [get_pins u_clocks.u_phy_mux/$phy_input] \
  -master_clock $phy_master [get_pins u_clocks.u_phy_mux/Y]

# forwarded phy clock
create_generated_clock -name phy_clk_out -source [get_pins u_clocks.u_phy_mux/Y] \
  -master_clock clk_phy -divide_by 1 [get_ports phy_clk]

# host-bus clock
create_clock -name clk_host -period $host_period [get_ports clk_host]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
# the SRAM model has a typical view only, which serves both corners, so it gets twice the margin
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# controller to phy domain
# In functional mode the scheduler's output registers change only on a phy clock fall and hold across
# the next rise, and the clear of phy_cmd is released only at a phy clock fall, so the data launched
# at a rise is never new and their hold is checked one controller cycle later (asserted as
# outputs_stable_at_phy_rise in memctl_scheduler and command_release_at_phy_fall in memctl_phy_port).
# Test mode clocks the phy registers from clk_ctl itself, and any other register into the phy domain
# may change at a rise, so those keep the same-edge check.
if {$memctl_mode eq "func"} {
  set phy_fall_launch [get_cells {u_scheduler.out_cmd* u_scheduler.u_out_address.q* u_scheduler.u_out_mask.q*
    u_scheduler.g_out_data*.u_out_data.q* u_phy_port.command_reset_n*}]
  set_multicycle_path -hold 1 -from $phy_fall_launch -to [get_clocks clk_phy]
}

# host and controller crossings
# every crossing passes a two-flop synchronizer or a gray-coded fifo, so only its delay is bounded
set_max_delay -ignore_clock_latency $host_period -from [get_clocks clk_host] -to [get_clocks {clk_ctl clk_half clk_phy}]
set_max_delay -ignore_clock_latency $host_period -from [get_clocks {clk_ctl clk_half clk_phy}] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks {clk_ctl clk_half clk_phy}]
set_false_path -hold -from [get_clocks {clk_ctl clk_half clk_phy}] -to [get_clocks clk_host]
# the controller reads a request FIFO word only once the write pointer that covers it has passed the
# two synchronizer flip-flops, two controller edges after the write, so the storage-to-controller
# paths are bounded by one controller period; the pointers keep the bound of one host period
set_max_delay -ignore_clock_latency $ctl_period -from [get_cells {u_request_fifo.g_entry*.u_data.q*}] \
  -to [get_clocks {clk_ctl clk_half clk_phy}]

# resets
# asserted asynchronously and released through each domain's reset synchronizer
set resets [get_ports {rst_host_n rst_ctl_n rst_phy_n}]
set_max_delay -ignore_clock_latency $host_period -from $resets
set_false_path -hold -from $resets

# electrical limits
set_max_fanout 32 [current_design]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [get_ports {clk_ctl clk_host rst_host_n rst_ctl_n rst_phy_n test_mode host_cmd_valid host_cmd_write
    host_cmd_addr* host_cmd_id* host_cmd_wdata* host_cmd_wmask* host_rsp_ready phy_rdata*}]
set_load 2 [all_outputs]

# test enable
# test_mode is set by the tester before the test clocks start and held for the whole test. It gets
# the tester's quarter-period budget against clk_ctl; the host-domain gates it reaches form a
# crossing, bounded like the request FIFO's storage by one controller period, since timed as a
# clk_ctl to clk_host path it would leave 10 ps or less between the 2,720 and 950 ps edges
if {$memctl_mode eq "test"} {
  set test_clock [at_mean_arrival clk_ctl]
  set_input_delay {*}$test_clock -max [expr {0.25 * $ctl_period}] [get_ports test_mode]
  set_input_delay {*}$test_clock -min 0 [get_ports test_mode]
  set_max_delay -ignore_clock_latency $ctl_period -from [get_ports test_mode] -to [get_clocks clk_host]
}

# host port
# the host-bus sender holds its data for a tenth of the period after the clock edge
set host_inputs [get_ports {host_cmd_valid host_cmd_write host_cmd_addr* host_cmd_id* host_cmd_wdata*
  host_cmd_wmask* host_rsp_ready}]
set host_outputs [get_ports {host_cmd_ready host_rsp_valid host_rsp_write host_rsp_id* host_rsp_data*}]
set host_clock [at_mean_arrival clk_host]
set_input_delay {*}$host_clock -max [expr {0.25 * $host_period}] $host_inputs
set_input_delay {*}$host_clock -min [expr {0.1 * $host_period}] $host_inputs
set_output_delay {*}$host_clock -max [expr {0.25 * $host_period}] $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# phy port
set phy_inputs [get_ports {phy_rdata*}]
set phy_outputs [get_ports {phy_cmd* phy_bank* phy_row* phy_col* phy_wdata* phy_wmask*}]
if {$memctl_mode eq "test"} {
  # the tester, not the device, drives read data, 90 ps to a quarter controller period after the
  # rising test clock edge, as it drives test_mode; the device's timing from the falling edge of the
  # forwarded clock would leave a quarter period less the forwarded clock's insertion delay
  set_input_delay {*}$test_clock -max [expr {0.25 * $ctl_period}] $phy_inputs
  set_input_delay {*}$test_clock -min 90 $phy_inputs
} else {
  # the device drives read data from the falling edge of phy_clk, 90 ps to a quarter controller
  # period after it, and the block captures it at the next rising edge
  set_input_delay -clock phy_clk_out -clock_fall -max [expr {0.25 * $ctl_period}] $phy_inputs
  set_input_delay -clock phy_clk_out -clock_fall -min 90 $phy_inputs
}
if {$memctl_mode eq "test"} {
  # the tester strobes the phy outputs a quarter period ahead of its next rising test clock edge,
  # timed like the read data from that clock at the registers' mean arrival; against the forwarded
  # clock at the port, hold at the same rising edge would count the forwarded clock's insertion
  # delay against the block (up to 640 ps on the start's trial tree)
  set_output_delay {*}$test_clock -max [expr {0.25 * $ctl_period}] $phy_outputs
  set_output_delay {*}$test_clock -min 0 $phy_outputs
} else {
  # the device samples commands and write data on the falling edge of phy_clk
  set_output_delay -clock phy_clk_out -clock_fall -max [expr {0.5 * $ctl_period}] $phy_outputs
  set_output_delay -clock phy_clk_out -clock_fall -min 0 $phy_outputs
}
