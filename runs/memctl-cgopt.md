# memctl: the tool on the start of d031b5b

`make tool` ran `optimize_clock_gates` (tool of d031b5b, both modes, density cap 0.70 from the
flow) on the start of runs/memctl-start.md with 4 threads, beside the baseline's routing. It took
3,208 s (53 minutes) and left the block as it came: the confirmation trees undid every edited
group. The flow's finish then took the unchanged block through the tree and routing.

| Step | Time (s) |
|---|---|
| model | 23.5 |
| latency fit (trial tree in a child) | 96.2 |
| start timing of both modes, bins | 28.0 |
| edits with functional acceptance (380 groups, 120 with edits) | 566.3 |
| acceptance in the test mode (no group refused) | 14.2 |
| confirmation (start's tree beside the edits, then two trees of the edited block: 986 s and 1,704 s) | 2,446.3 |
| verification and outputs | 33.3 |
| whole run | 3,207.6 |

The 120 edited groups held 213 gates: merges of gates with one enable (for example a queue
entry's fields and row gates, the four phy read-data gates, the request FIFO's slices) and moves of
single gates with their registers. All passed acceptance at both corners in both modes.

## Confirmation

Every failure on both trees was a rise of a clock's arrival spread over its registers (the
judge's skew). No endpoint failed.

| Tree | clk_ctl slow / fast (ps) | clk_host slow / fast (ps) | clk_phy slow / fast (ps) | Groups undone |
|---|---|---|---|---|
| start | 161.6 / 84.4 | 32.2 / 24.8 | 65.9 / 31.4 | |
| 1, all 120 groups | 170.6 / 101.8 | 55.4 / 49.6 | 71.3 / 46.8 | 13 (clk_ctl merges, the phy read-data merge, request FIFO merges) |
| 2, 13 groups undone | 206.8 / 106.4 | 38.2 / 33.4 | met | the other 107, since tree 1 had shown the same clocks failing |

The spread follows a few clusters at each end, and those clusters change from tree to tree. On
the first tree the middle 98% of clk_ctl arrivals at the slow corner widened from 90.2 to 136.1 ps,
so the merges do delay their registers against the rest of the clock. The tree builder rebuilt the
whole clock around them: ungated clk_ctl registers arrived 58.6 ps earlier than on the start's
tree (a smaller tree above fewer gates), and single registers moved by -107 to +78 ps. On the second tree, with 13
groups undone, it was 111.2 ps, while the whole spread rose to 206.8 ps on registers of
u_scheduler.u_out_address, which no edit touched.

    cgopt: confirmation tree 1, 12 failures, child 986.1 s
    cgopt: confirmation tree 2, 8 failures, child 1703.5 s
    cgopt: confirmation tree 2 left no group, the start is kept

A trial run of the same tool on this placement, before the test-mode budgets of d031b5b, showed
what the start's trial tree looked like with the earlier test-mode constraints: 160 setup failures
(test_mode into the clk_host gates, up to -1,179 ps, and phy read data into the phy gates) and 173
hold failures on the phy outputs (up to -640 ps). Those constraints were changed (d031b5b), and on
the baseline's tree both modes meet setup and hold at both corners with placement parasitics.

## What it shows

The confirmation does what design review rows C5 and C10 describe, and on this block it keeps the
start: a merge delays the registers of the merged gate against the rest of its clock, the stock
tree builder's response to small changes moves the spread by tens of picoseconds either way, and a
clock that failed on one tree blames every group of that clock on the next. The tool's
predictions carry no skew term, so acceptance cannot see this before the tree is built.
The run time is 2.7 times the 20-minute aim, three quarters of it in the trees, each of which runs
the flow's post-tree repair (repair_timing took 588 s on the start's tree with 4 threads under load).

Not done: no fix of either point was run. The flow's finish of the tool's block (the start after
every undo, not identical to it: its global-route repair began at -89.4 ps against the
baseline's -87.1 ps) reached its router's seventh pass with 4 violations
left (8,774, 793, 441, 11, 4 and 4 after the first six) before the session's runs ended; it was
not judged or compared.
