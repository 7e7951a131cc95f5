include = "signoff/eccdp.limits.toml"
name = "eccdp"
design = "blocks/eccdp/design.json"
patience = 4

[vars]
run = "base"
config = "full"

[files]
synth = "build/eccdp-$config/results/ihp-sg13g2/eccdp/$run/1_2_yosys.v"
odb = "build/eccdp-$config/results/ihp-sg13g2/eccdp/$run/6_final.odb"
gds = "build/eccdp-$config/results/ihp-sg13g2/eccdp/$run/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["blocks/eccdp/constraints/func.sdc"]

[[mode]]
name = "test"
sdc = ["blocks/eccdp/constraints/test.sdc"]

[[timing.macro_pin]]
name = ["u_mem.u_sram.g_half*.u_sram/A_DOUT*"]
reason = "the kit's SRAM Liberty states A_DOUT's max_capacitance as 6.4e-14 in pF units, far below any load; sign-off holds the pins to the design's 0.3 pF from the SDC, and the flow to 0.064 pF, where the pin's delay tables end, through run-time copies of the Liberty"

# crossings between clk_host and clk_mem (doc/eccdp.rst, Clock-domain crossings)
[[crossing]]
scheme = "other"
modes = ["test"]
from = ["test_mode", "u_request_fifo.g_entry[*].u_data.g_bank[*].bank"]
reason = "in test mode the memory domain runs on clk_host through u_clocks.u_mem_mux, the block's function is not defined, and test_mode is set before the test clocks start and held; the paths are timed by the test constraints"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.settings_request", "u_mem.settings_acknowledge", "link_query", "link_ack", "u_host_link_sync.reset_n", "u_request_fifo.write_gray", "u_request_fifo.read_gray", "u_request_fifo.read_binary[3]", "u_response_fifo.write_gray", "u_response_fifo.read_gray", "u_response_fifo.read_binary[3]", "u_log_fifo.write_gray", "u_log_fifo.read_gray", "u_log_fifo.read_binary[4]", "u_mem.u_corrected_count.q", "u_mem.u_uncorrectable_count.q", "u_mem.u_passes_count.q"]
reason = "two-flop synchronizers of the settings handshake toggles, of the link reset handshake (query, answer and the host end as the memory end samples it), of the Gray FIFO pointers (synthesis merges a pointer's top Gray bit with the equal binary bit) and of the Gray scrub counters"

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
to = ["u_host_reset_sync.meta"]
reason = "the port clears only the first flip-flop of the host reset synchronizer, whose two plain stages assert and release the host reset at clk_host edges"

[[crossing]]
scheme = "reset"
from = ["rst_mem_n"]
to = ["u_mem_reset_sync.meta"]
reason = "the port clears only the first flip-flop of the memory reset synchronizer, whose two plain stages assert and release the memory reset at memory clock edges"

[[crossing]]
scheme = "reset"
from = ["u_host_reset_sync.reset_n", "link_hold", "u_mem_reset_sync.reset_n", "u_mem_link_sync.reset_n"]
to = ["u_mem_link_sync.meta", "u_host_link_sync.meta", "u_count_reset_sync.meta"]
reason = "requests of the link resets and of the scrub counters' host-side reset, each clearing only the first flip-flop of a reset synchronizer of the other clock, whose output changes at that clock's edges"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_control.q[0]", "u_host.u_interval.q"]
to = ["u_mem.u_settings.q"]
reason = "scrub settings loaded in the cycle after the synchronized handshake toggle changes, and held by the host until the acknowledgement returns"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry[*].u_data.g_bank[*].bank", "u_response_fifo.g_entry[*].u_data.g_bank[*].bank", "u_log_fifo.g_entry[*].u_data.q"]
reason = "FIFO words written in the source domain and read in the destination domain only after the synchronized write pointer covers them"
