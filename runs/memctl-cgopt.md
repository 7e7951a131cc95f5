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
