# memctl: cgopt on the frozen start

This record describes the start frozen at commit 5f67d37, which was superseded by the start of commit e7749ae (derated constraints, buffered test enable, reset fixes, periods of 2,660 and 950 ps, a cell list without the pin-dense AND-OR masters). Its figures stand as they were measured.

`make tool` copied the frozen start (commit 5f67d37), ran `optimize_clock_gates` through
flow/cgopt_run.tcl on 3_place.odb with both modes, and continued the stock flow from its output with
the baseline's settings. The tool is the one committed at 52bb788 and unchanged since. The baseline
was taken through the same steps beside it on the 15-core machine, the baseline with 8 threads and
the tool's block with 7, so run times are those of a shared machine.

## The tool's own report

| Figure | Value |
|---|---|
| gates at the start | 501 (467 on clk_ctl, 24 on clk_host, 10 on clk_phy) |
| merge groups | 380: 296 of one gate, 65 of two, 16 of three, 2 of four, 1 of five |
| fixed | 8 gates at SRAM clock pins, 6 synchronizer gates |
| gates merged away | 107 (394 left in the block) |
| gates moved | 32, 194.9 um in all, with 72 register moves |
| gates left alone | 287: 273 alone in their group, 14 fixed |
| predicted clock power of the merge groups | 856.7 uW before, 725.6 uW after (-15.31%) |
| latency model, slow corner | s = 58.88 + 1.317 log2(n) + 0.4909 b ps |
| fit on the trial tree | 487 gates, mean error 1.5 ps, largest 27.5 ps |
| invariants | all pass, in both modes |
| run time | 807 s: model 27, trial tree 87, timing 39, edits 591, verification 61 |

The predicted change covers the merge groups only, counted with the tool's own cost model. The
judged figures below cover the whole clock network after routing.

    Invariants
      mode     corner            setup_wns          setup_tns           hold_wns           hold_tns   fail
      func     slow            64.2 (64.2)          0.0 (0.0)        57.6 (57.6)          0.0 (0.0)      0
      func     fast          371.0 (371.0)          0.0 (0.0)        21.1 (21.1)          0.0 (0.0)      0
      test     slow        -231.4 (-231.4) -27238.2 (-27238.2)        57.6 (57.6)          0.0 (0.0)    173
      test     fast        -121.2 (-121.2) -14394.2 (-14394.2)        21.1 (21.1)          0.0 (0.0)    173
      figures in ps, start in parentheses

The merges are 64 command-queue entries' field gates into their row gates (both load on insert),
the storage slices of each FIFO entry into one gate (32 into 16), the slices of the phy read-data,
response-data and command-output registers (10 into 3), and the reorder buffer's response identity
into its retire pointer. Test mode fails setup at the start on the phy outputs, which are timed to the
falling edge of a forwarded clock that runs at the controller rate in that mode, and the tool left
those paths as they were.

## At the clock-tree and global-route stages

flow/cts_figures.tcl read both 4_cts.odb files after the flow's post-tree repair, with placement
parasitics, every input toggling at 0.1 a cycle. These are not the bar's figures (typical corner,
extracted parasitics and the bench's activity).

| Figure | Baseline | cgopt |
|---|---|---|
| clock gates | 501 | 394 |
| clock-tree and delay buffers | 2,108 | 1,747 |
| clock-network power, report_power Clock group, slow corner | 1.50 mW | 1.22 mW (-18.7%) |
| total power | 17.0 mW | 16.8 mW |
| enable setup, slow corner: worst, failing | +19.8 ps, 0 of 501 | +1.9 ps, 0 of 394 |
| enable setup, fast corner: worst | +385.2 ps | +395.6 ps |
| setup WNS, TNS | +19.8 ps, 0 | +1.9 ps, 0 |
| hold WNS | +11.9 ps | +11.4 ps |
| hold buffers added by the tree step | 2 | 2 |
| global route: setup WNS after repair | +5.8 ps | +7.2 ps |
| global route: wire length | 410,279 um | 406,106 um |

In both blocks the worst path at the tree stage ends at the enable of u_write_buffer.g_slice[0]'s
gate, which clocks a write-data SRAM and is fixed for the tool. The post-tree repair took it from
-115.6 to +19.8 ps in the baseline and from -94.5 to +1.9 ps in the tool's block. The tool's latency model
predicted +159.0 ps for that gate, so the stock tree clocks it about 250 ps earlier against its
enable path than the model expects. The fit covers 487 of the 501 gates and leaves out the 14 fixed
ones, this gate among them, and its largest error on those 487 was 27.5 ps. Since the tool does not
touch fixed gates the miss did not steer a decision, but the report's figure for such gates is not
to be trusted. At global route the worst paths are queue gate enables in both blocks.

An earlier version of flow/cts_figures.tcl read the first path that the timer returned to each
enable pin, which is that of the first path group and was the crossing bound's for the SRAM gates.
It now sorts by slack. The tree-stage enable figures recorded for the earlier start came from the
old version.

## Routed and judged beside the baseline

Both blocks were routed with the flow settings of a0643d0, which stop the router after its
second pass, with 7 threads each side by side: the tool's block in 2 h 22 min (passes of 51 and 81
min) to 2,252 markers, the baseline in 2 h 42 min to 2,165. Both were then judged with the judge
of 12cdd98 and compared with flow/compare.sh (build/memctl-full/compare/comparison.md). The
baseline was judged by `make judge-base`; for the tool's block, `make judge-tool` ran signoff and
was stopped in the judge's clock-power session (the fault mended in 12cdd98), and
flow/judge/judge.tcl was then run by hand on that signoff output. The judge's signoff runs had no GDS (see
runs/memctl-5f67d37-baseline.md), so signoff's drc check ran on its own on each GDS afterwards, on the same
45 of 225 windows. Typical corner for power, with the workload's activity.

| Bar | Mode, corner | Baseline | cgopt | Limit | Verdict |
|---|---|---|---|---|---|
| clock-network power (mW) | func, typical | 1.439 | 1.188 (-17.4%) | <= 1.295 | met |
| enable setup violations | func and test, slow | 74 | 58 | 0 | missed |
| enable setup violations | func and test, fast | 0 | 0 | 0 | met |
| setup min(WNS, 0) (ps) | func, slow | -22.7 | -47.8 | >= -22.7 | missed |
| setup TNS (ps) | func, slow | -119.5 | -492.5 | >= -119.5 | missed |
| setup failing endpoints | func, slow | 16 | 31 | <= 16 | missed |
| setup WNS / TNS / failing | test, slow | -2,375.4 / -207,605 / 510 | -1,622.2 / -83,439 / 359 | no worse | met |
| setup WNS / TNS / failing | test, fast | -1,478.1 / -54,723 / 201 | -895.2 / -33,082 / 181 | no worse | met |
| setup, func fast; hold, every mode and corner | | no failing endpoint | no failing endpoint | no worse | met |
| skew clk_ctl (ps) | slow / fast | 125.1 / 65.0 | 104.6 / 51.1 | no worse | met |
| skew clk_host (ps) | slow / fast | 48.6 / 35.3 | 34.5 / 22.2 | no worse | met |
| skew clk_phy (ps) | slow / fast | 34.2 / 19.5 | 57.7 / 27.2 | no worse | missed |
| slew violations | slow / fast | 511 / 503 | 404 / 396 | no worse | met |
| capacitance, fanout violations | test | 1, 1 | 1, 1 | no worse | met |
| register clock pins clocked | every mode | 7,999 of 8,011 | 7,999 of 8,011 | functional mode's | met |
| cell area (um2) | | 7,305.4 | 7,219.1 (-1.2%) | <= 7,524.6 | met |
| router markers (signoff's routing check) | | 2,032 | 2,143 | <= 2,032 | missed |
| signoff drc markers in rules stock blocks pass, 45 windows | | 58 | 79 | no worse | missed |
| logic equivalence (signoff equiv) | | pass | pass | pass | met |

The clock power split (mW, typical): buffers 1.039 to 0.850, wire 0.222 to 0.182, gates 0.088 to
0.066, register clock-pin load 0.090 in both, registers' internal clock-pin power 7.150 in both.
The tool's block has 2,737 clock-network cells against 3,258. signoff's clocks check fails clock
slew at the typical corner in both, on 15 register clock pins (67.0 ps worst) against 63 (88.0 ps).

What the misses come from, as far as the reports show:

- **Enable pins.** Both blocks fail at the slow corner, on the same kind of gate: the command
  queues' entry gates (u_age, u_dependency, u_row, and u_fields in the baseline, which the tool
  merged into u_row) and the four fixed write-data SRAM gates. The tool's worst is -106.9 ps
  (g_queue[2].u_queue.g_entry[13].u_age), the baseline's -123.8 ps. The worst baseline path
  (excerpt in runs/memctl-5f67d37-baseline.md) has about +15 ps without the judge's 5% derate and -124 ps
  with it. The SDC carries no derate, so the tool predicted and accepted every enable without it,
  as the flow's repair did; at the tree stage without derate neither block failed an enable. The
  tool cannot meet a bar that its timing does not see: the fix is the derate in the block's SDC
  (which signoff's sdc check asks for too, and which changes the start) or in the tool's own
  timing.
- **Functional setup at the slow corner.** The same endpoints fail in both blocks
  (g_queue[2].u_queue.valid[4] and the u_age register of g_queue[2] entry 8), 13 to 25 ps worse
  in the tool's block. Read in fresh OpenSTA sessions with signoff's SS SPEF and the derate: the
  worst path's data arrive at about the same time (2,934.0 against 2,938.3 ps, launched from a
  queue entry's gated u_fields register), but the capturing register, valid[4], which no gate
  clocks, gets its clock 29.5 ps earlier in the tool's block (410.9 against 440.4 ps of latency).
  The tree that the stock builder made for 107 fewer gates clocks that register earlier; the
  tool's acceptance timed these paths without the derate and with its predicted latencies and
  saw them passing. Why the builder's latency for the ungated registers fell was not read.
- **clk_phy skew** rose from 34.2 to 57.7 ps (slow). The tool merged the four phy read-data
  gates into one that drives 128 registers, which reshapes clk_phy's small tree (16 sinks in the
  baseline). Not read further.
- **Router and drc markers.** The router was stopped after its second pass in both; the tool's
  block left 111 more markers by signoff's count and 21 more in the deck's sample, with the same
  rules in both.

![memctl after cgopt: SRAMs and clock gates (green)](images/memctl-5f67d37-cgopt.png)

The picture was drawn by flow/placement_image.tcl (its GUI version, since replaced by a headless one) from the tool's
output (3_place.odb of the cgopt variant): 394 gates.

## Runs on the earlier start

The earlier start (commit e08043f) could not be routed (runs/memctl-5f67d37-start.md). On it the tool of
652584a merged 107 gates and moved 95, predicted -12.68% for its merge groups, and took the
functional setup WNS from +17.1 to +0.8 ps through a side load on a shared enable net (group 117),
which review case S7 and the acceptance change of ccb3fa9 now cover. The tool of ccb3fa9 then made
106 merges and 96 moves on it with the WNS at +16.3 ps, in 1,189 s. At the clock-tree stage, with
placement parasitics and 0.1 input activity, its block had 18.1% less clock power than that start's
baseline (2.12 against 2.59 mW) and no failing enable. Neither was routed to the end: the router was
stopped in its second pass on the tool's block and in its fourth on the baseline. The edit-phase
speedups of e740d6d, 85b0e18 and 35c3446 left that run's outputs byte-identical and took it from
1,963 to 1,256 s.
