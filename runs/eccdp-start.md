# eccdp: the start of 237f91f

The start is the full configuration of eccdp taken by ORFS on ihp-sg13g2 from synthesis to
detailed placement with the RTL, constraints and start settings of commit 237f91f.
`CORES=5 make all BLOCK=eccdp` built it on 2026-12-23 in the stages `synth` (13 s) and `start`
(56 s), before the tool was tuned on this block. The database is byte-identical to the start that
the first baseline and the first tool run of this block used (69e3ee2 to 638319f): the commits
between them changed an RTL comment and settings after placement only. Both the baseline and the
tool run continue from its 3_place.odb.

| Figure | Value |
|---|---|
| synthesized cells (flat, slow-corner Liberty, ABC area script) | 12,020, 464,308 um2 with the SRAMs |
| flip-flops / clock gates (sg13g2_slgcp_1) / SRAMs | 3,935 / 236 / 2 (RM_IHPSG13_1P_256x64_c2_bm_bist) |
| placed instances, repair buffers included | 16,622 |
| design area, utilization (cells and SRAMs over the core) | 499,737 um2, 65% |
| clocks | clk_host 4.3 ns (6.5 ns in test mode), clk_mem 6.5 ns, mem_clock at the clock mux |
| derate | 0.95 early, 1.05 late on cell and net delays |
| setup WNS / TNS, slow corner | +0.383 ns / 0 |
| hold WNS, ideal clocks before repair | -0.745 ns |

| Path group, slow corner | Worst setup slack | Share of its period or bound |
|---|---|---|
| clk_host (4.3 ns), cfg_addr to u_host.u_read_data.q[11] | +0.383 ns | 8.9% |
| mem_clock (6.5 ns), SRAM A_DOUT[12] to u_mem.u_capture_code | +0.430 ns | 6.6% |
| set_max_delay paths (crossings), worst at the u_mem.u_passes_count gate enable | +1.171 ns | 27% of 4.3 ns |
| asynchronous (reset recovery) | +1.142 ns | |

Both clocks' slack lies inside the 5 to 10% that the specification asks for. The periods and their
derivation are in doc/eccdp.rst (Constraints). flow/report_start.tcl gave these figures with
placement parasitics, read with three digits:

    max_delay/setup group clk_host
    u_host.u_read_data.q[11]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    3.970    3.586    0.383 (MET)
    max_delay/setup group mem_clock
    u_mem.u_capture_code.g_bank[0].bank[12]$_DFF_P_/D (sg13g2_dfrbpq_1)    6.169    5.740    0.430 (MET)
    worst slack min -0.745
    Design area 499737 um^2 65% utilization.
    instances 16622

| Stage | Time |
|---|---|
| yosys (synth stage) | 13 s |
| floorplan, SRAM placement, taps, grid | 6 s |
| pin placement and global placement (two passes) | 25 s |
| resizing (250 buffers in 191 nets), detailed placement | 8 s |
| start stage in all (5 threads) | 56 s |

![eccdp start: SRAMs and clock gates (green)](images/eccdp-start.png)

The picture was drawn by flow/placement_image.tcl from the start's 3_place.odb.

The bench (`blocks/eccdp/tb/run.sh`) passes its 35 runs and catches its planted syndrome fault.
signoff's bench check, which builds the nine portable runs of design.json, passed them with
1.1 s of simulation.

## Early sign-off

`signoff run signoff/eccdp.toml -D run=start -D config=full --early .../start/3_place.odb`:

    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: rst_host_n, rst_mem_n, test_mode
    PASS  sdc          23 of 23 items passed
    figures: timed_endpoints=10414 exceptions=10 excepted_endpoints=2124 max_delays_ns=4.3

The early check does not see a crossing whose set_max_delay is removed, since signoff then counts
the plain cross-clock check as timed. That weakness is listed in the README.
