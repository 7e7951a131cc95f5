# memctl: the baseline, routed and judged

This record describes the start frozen at commit 5f67d37, which was superseded by the start of commit e7749ae (derated constraints, buffered test enable, reset fixes, periods of 2,660 and 950 ps, a cell list without the pin-dense AND-OR masters). Its figures stand as they were measured.

`make baseline` copies the frozen start (commit 5f67d37) and continues the stock flow with the
committed settings: the clock tree with its post-tree repair (blocks/memctl/flow/post_cts.tcl),
global routing with the flow's repair, detailed routing, fill and the final report. The tool's
block was taken through the same steps beside it on the 15-core machine, 7 threads each, so run
times are those of a shared machine. The figures below come from that run, with the flow settings
of a0643d0 (detailed routing stopped after its second pass) and the judge of 12cdd98.

| Stage | Time | Result |
|---|---|---|
| clock tree and post-tree repair | 3 min 9 s | 2,108 tree and delay buffers, 2 hold buffers |
| global route with repair (layer adjustments of 11b5473) | 9 min 49 s | no overflow, 410,279 um, setup WNS +5.8 ps |
| detailed route: pin access, first pass, second pass | 2 h 41 min (8, 60 and 92 min) | 2,165 markers left |
| fill cells, density fill, final report | 4 min 29 s | |
| GDS (klayout) | under 1 min | |
| judge: signoff timing, layout and equiv groups, then the project's sessions | 15 min 24 s | |
| signoff drc alone (`--only drc`, own --out) | 7 min 1 s | |
| clock-power pool | 1 min 40 s | |

The tree and global route ran under `make baseline` earlier; detailed routing and the finish
steps were run from the kept 5_1_grt.odb with the ORFS do-5_2_route to do-finish targets, and the
GDS with do-gds, because flow/flow.sh's finish step did not write a GDS until 12cdd98. The
judge's signoff run therefore had no GDS and did not run drc; signoff's drc check was run on its
own afterwards. The stage stamps were written by hand with `flow/stage.sh STAMP INPUTS -- true`
after these runs, so `make all` now finds every stage up to date.

## Judged figures

From `make judge-base` (build/memctl-full/judge-base, signoff-base, signoff-base-drc), with
signoff's SPEF, the 5% derate, each mode and corner in its own session, power at the typical
corner from the workload's activity. Printed by flow/judge/tables.tcl.

| Figure | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| setup WNS (ps) | -22.7 | +342.4 | -2,375.4 | -1,478.1 |
| setup TNS (ps) | -119.5 | 0 | -207,605 | -54,723 |
| setup failing endpoints | 16 | 0 | 510 | 201 |
| hold WNS (ps) | +18.1 | +2.8 | +18.1 | +2.8 |
| enable setup WNS (ps) | -123.8 | +377.7 | -123.8 | +377.7 |
| enable setup failing, of 501 | 74 | 0 | 74 | 0 |
| enable hold WNS (ps) | +154.7 | +65.4 | +154.7 | +65.4 |
| skew clk_ctl / clk_host / clk_phy (ps) | 125.1 / 48.6 / 34.2 | 65.0 / 35.3 / 19.5 | same as func | same as func |
| slew / capacitance / fanout violations | 511 / 0 / 0 | 503 / 0 / 0 | 511 / 1 / 1 | 503 / 1 / 1 |
| register clock pins clocked, of 8,011 | 7,999 | 7,999 | 7,999 | 7,999 |

| Figure | Value |
|---|---|
| standard cells, instances with fill and taps | 49,646 and 105,976 |
| cell area | 7,305.4 um2 (core 18,481 um2) |
| wire length | 322,960 um |
| total power, typical, func | 11.10 mW |
| clock-network power | 1.439 mW: buffers 1.039, wire 0.222, gates 0.088, register clock-pin load 0.090, clock mux 0.0003 |
| registers' internal clock-pin power (Liberty, beside it) | 7.150 mW over 8,011 pins |
| router markers after the second pass (router / signoff's routing check) | 2,165 / 2,032 |
| signoff drc, 45 of 225 windows | 58 markers in 6 rules that stock blocks pass (M4.S.2 23, V4.S.1-2-3 12, M4.AUX.3 10, M4.S.1 10, M5.S.2 2, V5.S.1-2-3 1); 18,464 in 16 rules that stock blocks break too |

Enable pins failing setup at the slow corner, both modes (74 of 501; all on clk_ctl):

| Gates | Entries | Failing | Worst (ps) |
|---|---|---|---|
| g_queue[0].u_queue.g_entry[*].u_dependency | 4 | 1 | -66.9 |
| g_queue[0].u_queue.g_entry[*].u_fields | 4, 6 | 2 | -54.1 |
| g_queue[0].u_queue.g_entry[*].u_row | 4, 6 | 2 | -49.7 |
| g_queue[1].u_queue.g_entry[*].u_dependency | 6, 8, 11 | 3 | -72.7 |
| g_queue[2].u_queue.g_entry[*].u_age | 2, 4, 7, 8, 11, 13, 14, 15 | 8 | -56.5 |
| g_queue[2].u_queue.g_entry[*].u_dependency | 0, 4, 5, 7, 8, 9, 10 | 7 | -55.5 |
| g_queue[2].u_queue.g_entry[*].u_fields | 4, 5, 7, 8, 10, 12, 13, 15 | 8 | -45.9 |
| g_queue[2].u_queue.g_entry[*].u_row | 2, 4, 5, 7, 8, 10, 11, 12, 13, 15 | 10 | -60.4 |
| g_queue[3].u_queue.g_entry[*].u_age | 0 to 12 | 13 | -109.4 |
| g_queue[3].u_queue.g_entry[*].u_dependency | 0, 2, 3, 4, 5, 7 to 15 | 14 | -123.8 |
| g_queue[3].u_queue.g_entry[*].u_fields | 12 | 1 | -9.9 |
| u_scheduler.g_bank[10].u_bank.u_streak | | 1 | -11.5 |
| u_write_buffer.g_slice[0..3].g_gate (fixed: SRAM clock pins) | | 4 | -86.6 |

So the baseline does fail enable pins: 74 of them, by up to 124 ps of a 2,520 ps period. The
worst path, read in a fresh OpenSTA session with signoff's SS SPEF and the judge's derate
(excerpt):

    Startpoint: u_scheduler.g_bank[5].u_bank.u_open_row.q[9]$_DFF_P_ (clk_ctl)
    Endpoint: g_queue[3].u_queue.g_entry[8].u_dependency.u_gate.u_icg (clock gating check, clk_ctl)
      520.7 ^ u_scheduler.g_bank[5].u_bank.u_open_row.q[9]$_DFF_P_/CLK   (behind its own gate)
     2834.7 ^ g_queue[3].u_queue.g_entry[8].u_dependency.u_gate.u_icg/ENA  data arrival time
     2788.5 ^ g_queue[3].u_queue.g_entry[8].u_dependency.u_gate.u_icg/CLK  (268.5 ps of latency)
      -20.0 clock uncertainty, +7.6 reconvergence pessimism, -65.3 library setup time
     -123.8 slack (VIOLATED)

The enable cone runs 2,314 ps from a gated register of the scheduler, launched 252 ps later than
the queue gate's clock, through 33 cells. The 5% derate adds about 140 ps to it (5% of the
2,835 ps arrival, less 5% of the capture latency and the pessimism given back). Without the
derate this path has about +15 ps, which is what the flow's repair and the tree-stage figures
(+19.8 ps worst) saw: the SDC sets no derate (signoff's sdc check fails on it), so neither the
flow's repair nor the tool's timing works against the slack the judge measures.

Other findings of the judge's signoff run, also found in the tool's block (figures in runs/memctl-5f67d37-cgopt.md):

- The test-mode setup misses come mostly from test_mode itself: the input drives 502 pins (every
  gate's SE and the clock mux) unbuffered, 460 to 494 fF against 92 fF allowed, and reaches the SE
  pins with up to a 5.7 ns transition (setup -2.28 ns at SS in signoff's own timing). The flow's
  buffer_ports and repair leave an input under case analysis alone. The SE pins, the clock mux's
  select input and the port are 503 of the 511 slew violations; the other 8 are the GCLK outputs
  of the gates that clock the SRAMs (up to 0.49 ns against 0.32). The other test-mode misses are
  the phy outputs (173 endpoints, as at the start).
- grid fails and ir cannot run: the RTL-instantiated buffers u_clocks.u_half_buf and
  u_clocks.u_phy_mux_select, which are dont_touch, have their supply pins on no net.
- clocks fails slew at the typical corner: 63 register clock pins over 60 ps, worst 88.0 ps.
- sdc fails as on the start (no derate, no set_driving_cell on the clock ports, phy read-data
  input -min).

## At the clock-tree stage

flow/cts_figures.tcl read 4_cts.odb after the post-tree repair, with placement parasitics, at both
corners, every input toggling at 0.1 a cycle. These are not the bar's figures (typical corner,
extracted parasitics and the bench's activity).

| Figure | Value |
|---|---|
| clock gates | 501 |
| clock-tree and delay buffers | 2,108 |
| clock-network power, report_power Clock group, slow corner | 1.50 mW of 17.0 mW |
| enable setup, slow corner: worst, failing | +19.8 ps, 0 of 501 |
| enable setup, fast corner: worst | +385.2 ps |
| setup WNS, TNS | +19.8 ps, 0 |
| hold WNS | +11.9 ps |

The worst setup path ends at the enable of u_write_buffer.g_slice[0]'s gate, which clocks a
write-data SRAM: the tree's post-repair started from -115.6 ps there and closed it.

## Detailed routing

No try let the router converge. The markers of each pass, from the router's log:

| Start, global-route adjustment | Pass 1 | Pass 2 | Pass 3 | Time a pass |
|---|---|---|---|---|
| e08043f (65%, density 0.72, BUFx24 tree), 0.25 on every layer | 23,815 | 4,908 | 4,356 | 68 to 97 min |
| 5f67d37, 0.25 on every layer | 21,814 | stopped | | 55 min |
| 5f67d37, 0.65 on M2 and 0.5 on M3 | 14,348 | 2,165 | | 55 and 86 min |
| 5f67d37, the same, stopped after pass 2 (a0643d0), 7 threads | 14,348 | 2,165 | | 60 and 92 min |

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0    731      0     81      0     87      0      8
    Metal Spacing      468      0    323      0    746      0    318      0    117
    Recheck              4      0   1643      0    973      0    350      0     92
    Short                0      1    503      5    187     15    259     15    106
    eolKeepOut           0      0   6120      0    300      0    485      0     36

After the first pass of the last try, 9,320 of the 14,348 markers are on M2, 6,120 of them
end-of-line keep-out. Global routing with the platform's uniform adjustment put 43% of M2's and 42%
of M3's capacity to use and under 5% of M6 and M7. With 0.65 on M2 and 0.5 on M3 its M2 demand
halved (180,548 to 92,985) and M4 to M6 took the difference, with no overflow. The first pass's markers fell by a third and the second pass's to less than half
of the earlier start's (2,165 against 4,908), with 1,008 end-of-line keep-out markers left on M2,
but a pass still takes about an hour or more with 8 threads. The flat
59,000-cell ASAP7 block of "closing: tool traps between a stock flow and sign-off" (section
"asap7, at 20,000 cells and more") routed in about 50 minutes altogether, so this
block is several times harder for the router than its size suggests. Standard cells fill 59% of
the rows at placement.

The reduced configuration (about 9,100 cells, 46% utilization, the same flow settings) gives the
same rate. Its first pass, run on its global-route database with 4 threads, left 2,923 markers, 0.32 a
cell against 0.30 for the full block, 990 of them end-of-line keep-out on M2 (6,120 of 14,348 in
the full block). So the markers do not come from crowding of the full block as a whole.

Where they lie was read from a first pass alone on the reduced block (`detailed_route
-droute_end_iter 0`, 2 threads, 60 minutes; the probe scripts bins.tcl and drc_where.tcl, outside
the repository), in 10 um bins of its 5_1_grt.odb:

| Standard-cell pins in the bin (per 100 um2) | Bins | Markers | Markers per 1,000 pins | Cell density |
|---|---|---|---|---|
| under 1,000 | 49 | 467 (16%) | 38.0 | 0.09 |
| 1,000 to 2,000 | 16 | 900 (31%) | 34.6 | 0.53 |
| 2,000 to 2,300 | 3 | 184 (6%) | 28.6 | 0.68 |
| 2,300 to 2,600 | 5 | 618 (21%) | 51.2 | 0.57 |
| 2,600 and more | 5 | 753 (26%) | 55.2 | 0.58 |

Nearly half the markers (1,371) lie in the ten bins with the most pins, the middle of the block's
logic, where few flops sit and AND-OR cells (OA211, AO221, AO21, AO32) fill 0.5 to 0.6 of the
area; those masters lie under two thirds of the end-of-line keep-out markers on M2. A
fifth (551) lie in the 16 um channel between the two rows of SRAMs; only 41 lie within 5 um of an
SRAM's pin edge, and none on an SRAM. So the router's trouble follows pin density, which the
placer's target density does not see, more than cell density.

The pass-by-pass progress of the first pass shows the same: the workers over those bins take most
of its time (on the reduced block, 60 to 70% of the workers took 15 of its 60 minutes).

Since a pass of the full block takes 45 to 90 minutes with 7 threads, and on the earlier start the
third pass had left nine tenths of the second's markers, the block's flow stops the router after
its second pass (`DETAILED_ROUTE_END_ITERATION = 1` in blocks/memctl/flow/config.mk, from commit
a0643d0), for the baseline and the tool's block alike. The markers it leaves are counted by the
layout check. Only detailed routing reads the setting; the start's stamp was written again by hand
with `flow/stage.sh ... -- true`, since the start does not read it.

## Clock-power pool

flow/pool.sh, the command of `make pool`, run by hand (on the baseline's 6_final.odb with signoff's typical SPEF and the
workload's activity, build/memctl-full/pool/pool.txt) splits the baseline's 1.439 mW of clock power
(excerpt):

    part                               mW    share
    register clock pins         0.0899833     6.3%
    gates                        0.315044    21.9%
    full-rate tree               0.899182    62.5%
    gated subtrees               0.135183     9.4%
      of which wire             0.0301046     2.1%

    clock                    mW  registers      gates  full-rate      gated  sinks
    clk_ctl             1.15273       6.2%      23.7%      62.3%       7.8%    734
    clk_host           0.236651       5.7%      16.3%      67.2%      10.8%     58
    clk_phy           0.0490927      10.4%       7.7%      42.8%      39.0%     16

    501 clock gates, 8011 register clock pins (7704 gated)
    87 merge groups of more than one gate, 117 gates removed by merging

    reachable clock power
      merged gates    117 x 0.00062883 mW, the average gate = 0.0735731 mW
      full-rate tree  94 x 0.000978425 mW, a full-rate sink of clk_ctl = 0.0919719 mW
      full-rate tree  7 x 0.00131462 mW, a full-rate sink of clk_phy = 0.00920233 mW
      full-rate tree  16 x 0.00274245 mW, a full-rate sink of clk_host = 0.0438792 mW
      gated wire      0.0301046 mW x 0.1686 regrouped = 0.0050753 mW
      reachable       (0.0735731 + 0.145053 + 0.0050753) mW / 1.43939 mW = 15.5%

117 gates could legally merge (same clock-side driver, enable class and test-enable behavior in
both modes) in 87 groups. The share the tool's levers can reach is 15.5% of the clock power, above
the 10% target, so the target is not at risk by this arithmetic. Most of it is full-rate tree:
each merged gate takes a sink off the full-rate tree.
