# memctl: cgopt on the frozen start

`make tool` copied the frozen start (commit e08043f), ran `optimize_clock_gates` through
flow/cgopt_run.tcl on 3_place.odb with both modes, and continued the stock flow from its output with
the baseline's settings. The tool was the one of commit e08043f. The machine ran the baseline beside
it, so the run times are those of a shared machine.

## The tool's own report

| Figure | Value |
|---|---|
| gates at the start | 501 (467 on clk_ctl, 24 on clk_host, 10 on clk_phy) |
| merge groups | 380: 296 of one gate, 65 of two, 16 of three, 2 of four, 1 of five |
| fixed | 8 gates at SRAM clock pins, 6 synchronizer gates |
| gates merged away | 71 |
| gates moved | 119, 1,392 um in all |
| gates regrouped | 25 |
| groups left with no gain | 24 |
| predicted enable setup slack, slow corner, worst | +28.8 ps at the start |
| predicted clock power of the merge groups | 1,079.5 uW before, 994.8 uW after (-7.85%) |
| latency model, slow corner | s = 70.9 + 0.019 log2(n) + 0.43 b ps |
| fit on the trial tree | 487 gates, mean error 2.1 ps, largest 30.6 ps |
| invariants | all pass, in both modes |
| run time | 1,564 s: model 40, trial tree 102, timing 79, edits 1,248, verification 88 |

A first run of the same start rejected every two-gate merge: the decision also pulled queue
registers that feed the critical insert path, and the acceptance step rejected the whole group.
Groups are now tried once more without their register moves, which is how the 71 merges passed.

The predicted change covers the merge groups only, counted with the tool's own cost model; the
judged figures below cover the whole clock network after routing.

## At the clock-tree stage, before routing

flow/cts_figures.tcl read both 4_cts.odb files after the flow's post-tree repair, with placement
parasitics, at the slow corner, with every input toggling at 0.1 a cycle and the timer's own
propagation behind it. These are not the bar's figures (typical corner, extracted parasitics and
the bench's activity), which wait for routing and the judge.

| Figure | Baseline | cgopt |
|---|---|---|
| clock gates | 501 | 430 |
| clock-tree and delay buffers | 2,061 | 1,788 |
| clock-network power, report_power Clock group | 2.59 mW | 2.26 mW (-12.7%) |
| total power | 18.6 mW | 18.3 mW |
| enable setup, slow corner: worst, failing | +4.7 ps, 0 of 501 | +3.7 ps, 0 of 430 |
| enable setup, fast corner: worst | +386.1 ps | +395.0 ps |
| setup WNS, TNS | +2.3 ps, 0 | +3.7 ps, 0 |
| hold WNS | +11.8 ps | +10.1 ps |
| hold buffers at the tree stage | 0 | 65 |

The stock tree builder needed 266 fewer clock buffers below the merged and moved gates. No enable
failed in either block at this stage, so the enable bar is decided after routing.

![memctl after cgopt: SRAMs and clock gates (green)](images/memctl-cgopt.png)

The same view of the tool's output database: 430 gates after 71 merges and 119 moves.

## Routing, not finished

Both blocks were stopped in detailed routing when this record was written: the baseline 33
minutes into the router's first pass, at 80% with 15,718 markers still to be cleared, and the tool's
block at 50% of the same pass. Neither was judged. The routed comparison, the enable bar, the
clock-power bar and the equivalence proof of the tool's netlist are therefore open, and `make all`
runs them from the frozen start.

## The tool after the fanout change, on the same start

After the record above, the cap on a merged gate's registers was raised from the trial tree's
largest subtree (64) to four times that. The tool as committed then ran on the same frozen start
with -dry_run, so its edits were decided, accepted and verified and then undone, and nothing was
routed.

| Figure | Recorded run | After the change |
|---|---|---|
| gates merged away | 71 | 107 |
| gates moved | 119 | 95 |
| predicted clock power of the merge groups | -7.85% | -12.68% (1,079.5 to 942.6 uW) |
| invariants | all pass | all pass |
| edit phase | 1,248 s | 1,520 s, beside the CI tests |
