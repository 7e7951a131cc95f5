# memctl: cgopt on the frozen start

`make tool` copied the frozen start (commit e08043f), ran `optimize_clock_gates` through
flow/cgopt_run.tcl on 3_place.odb with both modes, and continued the stock flow from its output with
the baseline's settings. The tool was the one of commit 652584a. The baseline was routed beside it
on the same machine, so the run times are those of a shared machine. The tool's block was stopped
in detailed routing (below), so it has not been judged.

## The tool's own report

| Figure | Value |
|---|---|
| gates at the start | 501 (467 on clk_ctl, 24 on clk_host, 10 on clk_phy) |
| merge groups | 380: 296 of one gate, 65 of two, 16 of three, 2 of four, 1 of five |
| fixed | 8 gates at SRAM clock pins, 6 synchronizer gates |
| gates merged away | 107 (394 left in the block) |
| gates moved | 95, 803 um in all, with 71 register moves |
| gates left alone | 251: 237 alone in their group, 14 fixed |
| predicted enable setup slack, slow corner, worst | +28.8 ps at the start, +19.6 ps after |
| predicted clock power of the merge groups | 1,079.5 uW before, 942.6 uW after (-12.68%) |
| latency model, slow corner | s = 70.9 + 0.019 log2(n) + 0.43 b ps |
| fit on the trial tree | 487 gates, mean error 2.1 ps, largest 30.6 ps |
| invariants | all pass, in both modes |
| run time | 1,963 s: model 29, trial tree 84, timing 65, edits 1,689, verification 92 |

The predicted change covers the merge groups only, counted with the tool's own cost model. The
judged figures below cover the whole clock network after routing.

    Invariants
      mode     corner            setup_wns          setup_tns           hold_wns           hold_tns   fail
      func     slow             0.8 (17.1)          0.0 (0.0)        57.8 (57.8)          0.0 (0.0)      0
      func     fast          441.8 (441.8)          0.0 (0.0)        21.1 (21.1)          0.0 (0.0)      0
      test     slow        -247.0 (-247.0) -27189.1 (-27189.1)        57.8 (57.8)          0.0 (0.0)    173
      test     fast        -125.3 (-125.3) -14362.9 (-14362.9)        21.1 (21.1)          0.0 (0.0)    173
      figures in ps, start in parentheses

The functional worst setup slack fell from +17.1 to +0.8 ps. It is the start's worst path, the
host-to-controller crossing from the request FIFO into a queue entry's age row, whose arrival grew
from 962.4 to 978.7 ps although no edit names its cells. Acceptance reads only the endpoints of the
cells that a group touches, so the load that moved registers add to shared insert logic reaches
endpoints that it never reads. Final verification passes the block, because it compares
min(WNS, 0). This is listed as a weakness of the acceptance rule. Test mode fails setup at the start on
the phy outputs, which are timed to the falling edge of a forwarded clock that runs at the
controller rate in that mode, and the tool left those paths as they were.

## Run time after the edit-phase changes

Commits e740d6d, 85b0e18 and 35c3446 changed only how the edit phase reads the timer: after a
rejected group only the undone nets are estimated again, tied pins are not timed, and acceptance
reads both corners in an order that leaves the next group's decision on the corner it needs. The tool
of 35c3446 ran on the same start beside the two routes and took 1,256 s (model 33, trial tree 89,
timing 56, edits 999, verification 77). Its changes.tcl, report.tsv and cgopt.v were byte-identical
to those of the recorded run, report.txt differed only in the run times, and every instance had the
same location, orientation and master in both cgopt.odb files. Neither run time was measured on an
idle machine.

## After the side-load fix, on the same start, not routed

Group 117 of the recorded run merged an entry's field gate into its row gate and moved the row gate
23 um along its enable net, which is also the entry's insert select. That net (31 loads) went from
24.0 to 28.5 fF, its driver from 76.0 to 87.7 ps, and the age-row path behind it lost 15.4 ps. A
gate move of group 275 took 0.9 ps more. Acceptance now reads the driver of every net that a moved
or new cell sits on and, where that driver is below the margin, every endpoint in its fanout
(commits 0a58562 to ccb3fa9, review case S7). The tool of ccb3fa9's acceptance rule ran on the
same start with the cone cap at 2,000 endpoints, which no group reached. The committed tool
(ccb3fa9, cap 5,000) then ran on it again through `flow/flow.sh memctl full cgopt cgopt`, beside
the baseline's detailed routing, and made the same 106 merges and 96 moves in 1,189 s (model 32,
trial tree 86, timing 50, edits 952, verification 67). Neither run was routed.

| Figure | Recorded run | After the fix |
|---|---|---|
| gates merged away | 107 | 106 |
| gates moved | 95 | 96 |
| predicted clock power of the merge groups | -12.68% | -12.54% |
| functional setup WNS, slow corner (start +17.1 ps) | +0.8 ps | +16.3 ps |
| run time | 1,963 s | 1,230 s (edits 1,005 s) |

Only group 117 was rejected, on u_age.q[12] at 1.7 ps and u_age.q[7] at 3.0 ps. The run also made
18 more register moves, because later groups whose register cones reach that age row no longer met
it at 1.7 ps and had to fall back to gate edits alone.

## At the clock-tree stage, before routing

flow/cts_figures.tcl read both 4_cts.odb files after the flow's post-tree repair, with placement
parasitics, at the slow corner, with every input toggling at 0.1 a cycle and the timer's own
propagation behind it. These are not the bar's figures (typical corner, extracted parasitics and
the bench's activity).

| Figure | Baseline | cgopt, 652584a | cgopt, ccb3fa9 |
|---|---|---|---|
| clock gates | 501 | 394 | 395 |
| clock-tree and delay buffers | 2,061 | 1,827 | 1,831 |
| clock-network power, report_power Clock group | 2.59 mW | 2.11 mW (-18.5%) | 2.12 mW (-18.1%) |
| total power | 18.6 mW | 18.1 mW | 18.1 mW |
| enable setup, slow corner: worst, failing | +4.7 ps, 0 of 501 | +14.2 ps, 0 of 394 | +14.2 ps, 0 of 395 |
| enable setup, fast corner: worst | +386.1 ps | +406.9 ps | +406.9 ps |
| setup WNS, TNS | +2.3 ps, 0 | +14.2 ps, 0 | +14.2 ps, 0 |
| hold WNS | +11.8 ps | +10.0 ps | +9.9 ps |
| hold buffers at the tree stage | 0 | 369 | 337 |

The column for ccb3fa9 is the committed tool's output, taken through the same tree step; it was not
routed. The tree's hold repair added 337 to 369 buffers to the tool's blocks and none to the
baseline, which the routed comparison of area and hold will have to show.

![memctl after cgopt: SRAMs and clock gates (green)](images/memctl-cgopt.png)

The same view as the start's picture, drawn by flow/placement_image.tcl from the tool's output
database: the 12 SRAMs and the 394 gates left after 107 merges and 95 moves.

## Routing, stopped

Detailed routing of this block ran with 7 threads beside the baseline's 8 on the 15-core machine.
The router's first pass took 1 h 7 min for the baseline and left 23,815 markers, its second 1 h
37 min (4,908 left), and the tool's block trailed by about 40 minutes. The tool's route was stopped
in its second pass, 2 h 39 min in, once the side-load fault above was found: its database came from
the tool before the fix and could not have finished in the time left. The baseline went on alone.
The tool's block is to be routed from the committed tool's output with the whole machine.

## The earlier run, at commit e08043f

The tool of commit e08043f ran on the same start earlier. It merged 71 gates, moved
119 and regrouped 25 (1,564 s), and predicted -7.85% for the merge groups. At the clock-tree stage
its block had 430 gates, 1,788 tree buffers and 2.26 mW of clock power (-12.7%). Its routing was
stopped unfinished, with the baseline's. The cap on a merged gate's registers was then raised from
the trial tree's largest subtree (64) to four times that, which gave the 107 merges above.

A first run of that tool had rejected every two-gate merge: the decision also pulled queue
registers that feed the critical insert path, and the acceptance step rejected the whole group.
Groups are since tried once more without their register moves.
