# memctl reduced: confirmation against trial trees

`make start CONFIG=reduced` placed the reduced memory controller (14,745 instances) with 3 threads
in 611 s, and tests/flow/reduced_tool.sh then ran `optimize_clock_gates` with both modes through
flow/cgopt_run.tcl and the stock clock tree on its result. The tool was that of 9553d08, with
acceptance in every mode and confirmation against trial trees. The block's constraints set no
derate, so every tree was timed with the bars' 5% in both modes, and the flow's post-tree step
(post_cts.tcl, with its repair) ran in each tree child without it.

## First attempt

The start's tree child stopped with the timer's `Pin is not ITerm or BTerm or modITerm` after the
second mode was loaded in the same session. The host port budgets are input delays with a
reference pin once the tree flag is set, and deleting the clocks of the first mode removed them.
The run stopped with an error and left the block as loaded. Each mode is now timed in a fresh child
on the tree's database.

## Second run

    cgopt: confirmation tree 1, 948 failures, child 124.7 s
    cgopt: confirmation tree 1 group 22    undone
    ...
    cgopt: confirmation tree 1 left no group, the start is kept

The 25 groups with edits, on clk_ctl and clk_host, passed acceptance in both modes. All were blamed
on the first tree and undone, so the block left the tool as it
came and the predicted clock power of the merge groups stayed at 328.8 uW.

| Figure on the trial tree, derated | Start | Edited |
|---|---|---|
| clk_ctl skew, slow / fast (ps) | 68.1 / 45.0 | 92.1 / 47.7 |
| clk_host skew, fast (ps) | 25.1 | 27.7 |
| func hold at fast, endpoints failing that lost slack | | 369, worst -10.3 ps |
| test hold at fast, the same | | 370, worst -31.1 ps |
| test setup at slow and fast, failing endpoints that lost slack | | 58 and 141, each about 3 ps worse |

Most hold failures are the response FIFO's data registers and the queue SRAM write-data pins,
whose slack at the fast corner fell from at least 10 ps on the start's tree to between -1 and
-10 ps. The post-tree repair kept hold to its 10 ps margin without the derate on both trees, so
these are the edits' cost as the judge would see it with the derate. The test-mode setup failures
are the phy outputs that fail at the start already.

| Step | Time (s) |
|---|---|
| model, latency fit, start timing of both modes, bins | 78 |
| edits, functional acceptance | 56 |
| acceptance in the test mode | 47 |
| confirmation (start's tree beside the edits; edited tree 63 s, modes side by side 33 s) | 101 |
| verification and outputs | 23 |
| whole run | 306 |

With 860a93f, which reads every group's pins in the test mode with one read of the timer, the same
run gave the same 948 failures and outcome. Acceptance in the test mode took 6.6 s instead of 47 s,
confirmation 112 s, and the whole run 260 s.

## With the derate before the repair

The constraints are to carry the bars' derate, and the flow's post-tree repair will then work to
the derated hold margin. To see what confirmation does on such a flow, the run was made once more
with the tree children applying the derate before the repair. That change was local to this run
and is not in the tool.

| Failures on the first tree | Without the derate in the repair | With it |
|---|---|---|
| all | 948 | 206 |
| hold, func and test, slow and fast | 743 | 1 |
| setup, test, slow and fast (phy outputs failing at the start) | 199 | 199 |
| skew (clk_ctl slow 68.1 to 92.1 ps, clk_ctl and clk_host fast) | 6 | 6 |

The skew rises and the phy outputs still blamed all 25 groups. 23 were undone, and two were redone
without their register moves and then failed acceptance in the test mode on a gate's test enable
(-497.5 against -492.4 ps), so every group was undone. The second tree, on the block with every group undone,
showed 66 test-mode phy outputs 0.2 to 0.5 ps worse than the start's tree, which the rule on total
slack then took as failures. That difference between two trees of the same block is now allowed
for, 0.5 ps per endpoint failing at the start, and a run that is left with no group builds no
further tree.

The same run was made with 44951d0, which blames for a skew rise only the registers
that left the start's window. The first tree then blamed 17 groups: 11 were undone and 6 redone
without their register moves, and the clk_ctl rise blamed groups 22 and 123 only. The 6 redone
groups failed acceptance in the test mode on the test enable of u_request_fifo's entry 0 slice 2
gate (-481.9 against -435.0 ps), which sits on the unbuffered test_mode net that every moved gate
loads. The second tree still showed clk_ctl at 95.6 ps against 68.1 ps, so that repeated failure
undid the 8 groups left on clk_ctl, and the start was kept.

The stock clock tree then ran on the tool's output in 53 s. Not checked: the full-size block, the
judge on a routed result, and a block whose constraints carry the derate, on which the post-tree
repair would work to the derated hold margin.
