# Starts and baselines of the mended RTL

The reset mend (runs/reset-crossings.md) and the functional-mode hold multicycle (runs/memctl-test-mode-hold.md)
change the RTL and constraints of all three laid-out blocks, so each was made again from an empty build/
folder on 2be6345 (eccdp's run on the same commit, its judge again on 1312e2a after a sign-off listing):

    CORES=7 make pool BLOCK=memctl CONFIG=full
    CORES=6 make pool BLOCK=memctl CONFIG=drop
    CORES=3 make pool BLOCK=eccdp

The three ran side by side on the 15-core machine with the helpers' bench runs beside them. Nothing was
stamped by hand. The tool was not run on these starts.

| Stage (s) | memctl revision 1 | memctl revision 2 | eccdp |
|---|---|---|---|
| synth | 572 | 623 | 18 |
| start | 312 | 314 | 73 |
| base (copy and finish) | 5,773 | 6,819 | 1,053 |
| judge-base | 648 | 766 | 158 (118 again on 1312e2a) |
| pool | 70 | 73 | 24 |

## Starts

| Start (flow/report_start.tcl, slow corner, placement parasitics, with the derate) | memctl revision 1 | memctl revision 2 | eccdp |
|---|---|---|---|
| synthesized cells, flip-flops, clock gates | 49,280, 8,006, 501 | 49,717, 8,262, 513 | 12,055, 4,000, 236 |
| placed instances | 50,593 | 50,795 | 16,699 |
| clk_ctl / mem_clock worst setup slack | +133.8 ps (4.9%), missed | +88.8 ps (3.3%), missed | +0.497 ns (7.6%) |
| clk_host worst setup slack | +92.8 ps (9.8%) | +90.9 ps (9.6%) | +0.340 ns (7.9%) |

The start of memctl revision 1 is 2.2 ps short of the band, as the start of f3161f8 (+137.2 ps) nearly
was, on the same kind of path: a queue entry's age and dependency gates of g_queue[1]. Revision 2 lost
143 ps against its start of 5e26259 (+232.2 ps) on such a path, 35 levels from a queue entry's fields
register to u_age's gate enable:

    Startpoint: g_queue[2].u_queue.g_entry[14].u_fields.q[8]$_DFF_P_
    Endpoint: g_queue[1].u_queue.g_entry[1].u_age.u_gate.u_icg
    ...
                88.8   slack (MET)

The path is the scheduler's selection logic, which the mend does not change, so the loss is taken to
come from the new synthesis and placement. That was not examined further. The controller period cannot rise, since 2.72 ns is the block's limit in
signoff/memctl.limits.toml, so both memctl starts stay outside the band on clk_ctl.

## eccdp start, further paths

doc/eccdp.rst (Clock periods) gives the SRAM read, the configuration read and test mode on this start.
OpenROAD timed a copy of its 3_place.odb with placement parasitics at the slow corner, through the ORFS
`run` target with a probe script that loads the design (`load_design 3_place.odb`) with the functional
constraints, with blocks/eccdp/constraints/test.sdc, and with test.sdc followed by
`create_clock -name clk_host -period 4.3 [get_ports clk_host]`, then reports
`report_checks -path_delay max` through the SRAM A_DOUT pins, from cfg_addr, and per path group:

| Path, slow corner, with the derate | Slack |
|---|---|
| functional: SRAM A_DOUT[14] (5.437 ns) to u_mem.u_capture_code, setup 0.212 ns | +0.750 ns |
| functional: cfg_addr[3] (input budget 1.075 ns) to u_host.u_read_data.q[4] | +0.579 ns |
| test mode, 6.5 ns: mem_clock, u_capture_code to u_writeback_code | +0.497 ns |
| test mode, 6.5 ns: clk_host, to cfg_ready | +1.931 ns |
| test mode: set_max_delay paths, worst at a response FIFO gate's SCE | +0.889 ns |
| test mode with clk_host at 4.3 ns: u_capture_code to u_writeback_code / SRAM read | -1.703 / -1.450 ns |

## Baselines

Judge figures (flow/judge.sh), after routing and extraction, against the baselines of the earlier RTL:

| Figure | memctl revision 1 (f3161f8 / 2be6345) | memctl revision 2 (5e26259 / 2be6345) | eccdp (237f91f / 2be6345) |
|---|---|---|---|
| clock-network power, typical (mW) | 1.176 / 1.216 | 1.239 / 1.252 | 10.635 / 10.243 |
| enable setup, worst slow | +29.3 ps / +12.0 ps | +17.1 ps / +37.7 ps | +0.195 / +0.278 ns |
| setup, worst slow, functional mode | +84.5 ps / +65.7 ps | met / +87.3 ps | +0.045 / +0.244 ns |
| hold, functional mode, slow and fast | met / +30.1 ps slow, +11.2 ps fast | met / +33.6 ps slow, +13.0 ps fast | met / +0.160 ns slow, +0.055 ns fast |
| hold, test mode | met (multicycle) / 315 endpoints fail, worst -785 ps slow | met (multicycle) / 313 fail, worst -919 ps slow | met / met |
| skew clk_ctl or mem_clock, slow / fast (ps) | 85.4 / 48.9 to 69.0 / 33.9 | 109.5 / 54.8 to 134.2 / 70.0 | 366.9 / 149.8 to 272.6 / 110.3 |
| skew clk_host, slow / fast (ps) | 18.3 / 13.0 to 35.6 / 21.5 | 28.9 / 18.2 to 34.0 / 18.5 | 189.3 / 75.1 to 265.6 / 103.0 |
| skew clk_phy, slow / fast (ps) | 38.1 / 28.1 to 62.5 / 36.7 | 45.1 / 22.2 to 126.4 / 61.3 | |
| slew, capacitance, fanout violations | 0, 0, 0 | 0, 0, 0 | 0, 128, 0 (SRAM A_DOUT, README) |
| router markers | 0 | 0 | 0 |
| cell area (um2) | 8,031.9 / 8,075.3 | 8,270.6 / 8,256.2 | 355,245 / 358,629 |

signoff, on the new baselines:

| Check | memctl revision 1 | memctl revision 2 | eccdp |
|---|---|---|---|
| timing, layout and equiv groups (the judge's run) | all pass but slack (test mode) and clocks | all pass but slack (test mode) | all 16 pass |
| slack | removal 3 and hold 322 endpoints fail in test mode at every corner | removal 3 and hold 318 endpoints fail in test mode | pass |
| clocks | slew 79.0 ps against 60 ps on 4 clock pins of the phy read-data slice 1 at TT | pass | pass |
| bench | 21 of 21 | 21 of 21 | 13 of 13 |
| crossings, structure | not configured for memctl (no [[crossing]] entries, two unread address inputs not allowed) | not run | pass, after the log FIFO's merged top pointer bit was listed (1312e2a) |
| rtl, gatesim | not run | not run | pass (gatesim 18 of 18) |
| drc, lvs | not run | not run | pass (drc 696 s, lvs 150 s) |

Functional-mode timing passes on all three blocks. Test-mode hold into memctl's phy domain fails on both
revisions; its cause and the repair tried are in runs/memctl-test-mode-hold.md. The phy reset, now
launched from clk_ctl, keeps the same-edge check into the phy domain in both modes, and the flow's hold
repair met it in functional mode with a chain of hold buffers ahead of u_phy_port.rdata_valid's clear.

## memctl again with the test-mode clock input off the tree (ba979d8)

The flow of ba979d8 keeps the phy clock mux's test-mode input off clk_ctl's tree and repairs test-mode
hold on the built tree (runs/memctl-test-mode-hold.md). Both memctl baselines were routed again from the
starts above, which it does not change, in a clone of ba979d8's tree with copies of the synth and start
stages (`make pool`, 8 and 7 threads, beside a CI run), and eccdp was run again to check that the flow
change leaves it alone:

| Figure | memctl revision 1 | memctl revision 2 |
|---|---|---|
| base (copy and finish), judge-base (s) | 5,268, 625 | 6,100, 636 |
| clock-network power, typical | 1.230 mW | 1.260 mW |
| enable setup, worst slow | +80.5 ps | +14.3 ps |
| setup, worst slow, both modes | +61.4 ps | +82.6 ps |
| hold, worst slow / fast, both modes | +23.2 / +11.4 ps | +32.2 / +11.7 ps |
| skew clk_ctl, slow / fast | 101.6 / 51.7 ps | 112.1 / 55.9 ps |
| skew clk_host, slow / fast | 36.8 / 21.7 ps | 34.8 / 18.4 ps |
| skew clk_phy, slow / fast | 39.5 / 19.8 ps | 86.1 / 40.1 ps |
| slew, capacitance, fanout violations; router markers | 0, 0, 0; 0 | 0, 0, 0; 0 |
| cell area | 8,243.4 um2 | 8,422.0 um2 |
| signoff (timing, layout, equiv) | all pass but clocks: slew 73.8 ps against 60 ps on 4 clock pins of the phy read-data slice 1 at TT | all pass |

eccdp's baseline on ba979d8 (base 1,662 s, judge 148 s) is byte-identical to that of 2be6345 (6_final.odb
SHA-1 bc89b2a6fc0a), with the same judge figures. These memctl baselines replace the two above as the
blocks' baselines; the pictures are of them.

The flow of 38b847d joins the mux input back inside pre_cts.tcl, when clock_tree_synthesis returns, instead
of in post_cts.tcl, so that the tool's trial trees, which source the pre-tree step alone, get it back too.
Both memctl baselines were routed again with it (`CORES=8 make pool BLOCK=memctl CONFIG=full`, `CORES=7 make
pool BLOCK=memctl CONFIG=drop`, side by side with a CI run). 4_cts.odb after the test-mode hold step is
byte-identical to that of ba979d8 for both revisions. Revision 2's 5_route.odb and 6_final.odb are
byte-identical as well. Revision 1's routed databases differ in their bytes, for a reason that was not read. On
both revisions every judge output (figures, clock power, enable, endpoint, arrival and register clock
tables) is byte-identical to that of ba979d8, and signoff's timing, layout and equiv groups give the same
result: revision 1 passes all of them but clocks (73.767 ps on 4 pins), and revision 2 passes all of them.

![memctl revision 1 baseline](images/memctl-reset-mend-baseline.png)
![memctl revision 2 baseline](images/memctl-drop-reset-mend-baseline.png)
![eccdp baseline](images/eccdp-reset-mend-baseline.png)

Not done on these starts: the activity stage and the tool run, the memctl checks marked not run above,
and coverage and mutants on both blocks.
