# memctl: cgopt on the frozen start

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

## Routing, not finished

Detailed routing of the tool's block ran with 7 threads beside the baseline's 8. Its first pass
took 53 min 16 s and left 14,071 markers (the baseline's 14,348), with the same spread over layers.
It was stopped in its second pass to free cores for a router probe on the reduced configuration
(runs/memctl-baseline.md), since neither block could finish in the session. No bar has a routed
figure.

## Runs on the earlier start

The earlier start (commit e08043f) could not be routed (runs/memctl-start.md). On it the tool of
652584a merged 107 gates and moved 95, predicted -12.68% for its merge groups, and took the
functional setup WNS from +17.1 to +0.8 ps through a side load on a shared enable net (group 117),
which review case S7 and the acceptance change of ccb3fa9 now cover. The tool of ccb3fa9 then made
106 merges and 96 moves on it with the WNS at +16.3 ps, in 1,189 s. At the clock-tree stage, with
placement parasitics and 0.1 input activity, its block had 18.1% less clock power than that start's
baseline (2.12 against 2.59 mW) and no failing enable. Neither was routed to the end: the router was
stopped in its second pass on the tool's block and in its fourth on the baseline. The edit-phase
speedups of e740d6d, 85b0e18 and 35c3446 left that run's outputs byte-identical and took it from
1,963 to 1,256 s.
