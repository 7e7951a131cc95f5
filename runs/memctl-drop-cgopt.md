# memctl revision 2: replay and tool run after the netlist drop

## Host period 951 ps (8b8841b)

`CORES=7 make -j2 all BLOCK=memctl CONFIG=drop` on a fresh clone of 8b8841b, with build/ linked to an
empty folder, made every stage of this record: the revision 1 change list (`make changes
BLOCK=memctl CONFIG=full`), the revision 2 start (runs/memctl-drop-start.md), the baseline, the
replay and the optimizing run, both routed blocks, their judge and the comparison. The eccdp release
run of the same commit and CI shared the 15-core machine with it for the first hour.

### The change list of revision 1

The tool of 8b8841b, on the revision 1 start of release 1.1 (byte-identical again), kept the start.
Its skew search built 4 batches in 631 s, 3 of clk_ctl before that clock's share of the budget ran
out with 85 groups not tried and 1 of clk_phy, and no candidate held the start's skew. Its change
list holds 35 `left` lines for the gates of the 14 groups that those trees decided, and no edit. It took 1,189 s with 7 threads (confirmation 638 s, edits 351 s).

### Replay on revision 2

`replay_clock_gate_changes` gave every line of the list an outcome (replay/replay_counts.tsv):

| Outcome | Reason | Lines | Gates and cause |
|---|---|---|---|
| left | rejected_skew | 25 | 11 groups of queue-entry gates (fields and row) and 3 scheduler gates, found under their names with the recorded enable (the queue gates on their full cones) |
| skipped | precondition_enable | 4 | u_phy_port.g_rdata[0..3]: the enable is now qualified by the phy reset (doc/memctl.rst, Revision 2) |
| skipped | precondition_enable | 4 | u_reorder.g_response_data[0..3]: same function, but the full cone reads the renamed return FIFO registers, which replay does not match by function |
| skipped | register_missing | 2 | u_scheduler.g_out_data[2..3]: the gates are removed and their registers are gone under the old names |

No edit was applied, since the list held none, so no confirmation tree was built for the replay.
The 25 `left` lines became decisions (decisions.tsv), and the optimizing run fixed those 25 gates
with reason `replayed` and built no tree for them.

    cgopt: 25 gates of .../replay/decisions.tsv fixed as replayed decisions

The reduced drop's replay gave 19 left, 10 precondition_enable and 8 register_missing on its own list
(runs/memctl-drop-start.md).

### The optimizing run

The run after the replay merged the fields gate of a queue entry into its row gate in 7 entries
(clk_ctl) and merged, moved and regrouped the four phy read-data gates of group 193 (clk_phy), whose
enable revision 2 changed. Its skew search built 5 batches in 730 s: clk_ctl kept 1 group in its
second batch and 7 in its third and then reached its share of the budget with 53 groups not tried,
clk_phy kept its one group, and clk_host's one group was above the start on its tree (44.4 against
19.5 ps). The confirmation tree passed with no failure.

| Action | Gates |
|---|---|
| merged (removed) | 8 |
| merged into | 8 |
| moved | 4 |
| regrouped | 2 |
| left | 495 (301 single, 112 rejected_skew, 45 arrival_window, 25 replayed, 8 macro_clock, 4 synchronizer) |

The predicted clock power of the merge groups fell by 0.88% (770.7 to 763.9 uW).

| Step (7 threads, machine shared with the baseline's route) | Time |
|---|---|
| replay session (model, latency fit, timing, verification) | about 257 s |
| optimizing run | 1,437 s (skew search 730 s, confirmation tree 175 s, edits 330 s) |

### Routed and judged beside the baseline

The tool block was routed with the same flow settings as the baseline (runs/memctl-drop-baseline.md)
and judged the same way. Detailed routing took 1 h 38 min 58 s with 7 threads and ended clean
(9,347, 703, 396, 4, 1, 1 and 0 violations after its seven passes). The tool stage took 8,360 s in
all. `flow/compare.sh` ended with `compare: fail: 9 bars are not met`.

| Bar (func, both modes gave the same) | Baseline | Tool block | Verdict |
|---|---|---|---|
| clock-network power, typical (mW) | 1.237 | 1.210 (-2.2%) | missed (at most 1.113) |
| clock buffers / wire / gates / register pins (mW) | 0.885 / 0.186 / 0.083 / 0.083 | 0.861 / 0.184 / 0.082 / 0.083 | |
| enable setup WNS slow / fast (ps), failing | +22.5 / +466.8, 0 | +29.8 / +467.3, 0 | met |
| setup WNS slow / fast (ps), failing | +55.2 / +377.6, 0 | +56.9 / +381.5, 0 | met |
| hold WNS slow / fast (ps), failing | +39.1 / +9.0, 0 | +35.4 / +10.5, 0 | met |
| skew clk_ctl slow / fast (ps) | 96.7 / 48.3 | 88.5 / 42.4 | met |
| skew clk_host slow / fast (ps) | 23.5 / 10.3 | 25.8 / 11.6 | missed |
| skew clk_phy slow / fast (ps) | 43.4 / 21.2 | 52.1 / 22.9 | missed |
| slew, capacitance, fanout violations | 0, 0, 0 | 0, 0, 0 | met |
| router and drc markers | 0 | 0 | met |
| cell area (um2) | 8,264.5 | 8,255.2 (-0.1%) | met |
| signoff equiv, placement | pass | pass | met |

The eight skew rows are the two clocks at both corners in both modes. clk_phy holds the four phy
read-data gates that the run merged and moved. Their skew tree passed, but routed skew at the slow
corner rose by 8.7 ps. clk_host kept no edit, and its routed skew still rose by 2.3 ps, which no
tree predicted. The cause of either rise was not read. The 7 queue-entry merges lowered clk_ctl skew
and took 2.2% off the clock network, against the 10% bar. signoff failed the sdc check on the host
period (0.951 ns against 0.95 ns), as on the baseline, and passed every other check of its timing,
layout and equiv groups. `signoff run --only drc` (own --out) passed on 45 of the die's 225 windows,
with 19,128 markers in 17 rules that stock blocks break too (19,237 on the baseline).

![memctl revision 2 tool block of 8b8841b](images/memctl-drop-8b8841b-cgopt.png)

The picture was drawn by flow/placement_image.tcl from the tool's cgopt.odb (505 gates).

## Host period 949 ps (5e26259)

The same command on a fresh clone of 5e26259, with build/ linked to another empty folder, made the
949 ps start (runs/memctl-drop-start.md) and ran beside the end of the 951 ps run. The revision 1
change list came out byte-identical to the one above (35 `left` lines), and its replay gave the same
outcome and reason on every line (25 left, 8 precondition_enable, 2 register_missing). The run after
it fixed the same 25 gates as replayed decisions.

On this start the skew search kept fewer groups. clk_ctl kept one group in its second batch before
its share of the budget ran out with 64 groups not tried. The phy read-data group was above the
start on its tree (clk_phy 45.9 against 41.7 ps at the slow corner), and clk_host kept the
regrouping of request FIFO entry 0. The confirmation tree passed with no failure.

| Action | Gates |
|---|---|
| merged (removed) | 1 |
| merged into | 1 |
| moved and regrouped | 2 |
| regrouped | 1 |
| left | 508 (299 single, 125 rejected_skew, 45 arrival_window, 25 replayed, 8 macro_clock, 4 synchronizer, 2 no_legal_space) |

The predicted clock power of the merge groups fell by 0.20% (772.0 to 770.4 uW). The run took
1,664 s (28 minutes) with 7 threads beside the baseline's route, of which the skew search took 822 s
and the confirmation tree 220 s.

The baseline of this start routed clean and was judged (runs/memctl-drop-baseline.md).

### Tool block routed and judged (5e26259)

The session stop ended the first route of the tool block, so its stage was not stamped. On the same
build/ and clone, `CORES=7 make -j2 all BLOCK=memctl CONFIG=drop` found every other stage up to date
and made the tool stage again, then its judge and the comparison. The replay gave the same outcome
on every line, and the run after it kept the same groups as the first time (1 merge, the request
FIFO regrouping on clk_host, -0.20% predicted) in 1,566 s, with CI, the eccdp release run and a
reduced drop on the machine. Detailed routing took 1 h 31 min 56 s with 7 threads and ended clean
(8,748, 814, 436, 5, 2, 2 and 0 violations after its seven passes). The tool stage took 8,264 s and
its judge 740 s. `flow/compare.sh` ended with `compare: fail: 1 bars are not met`.

| Bar (func; test mode gave the same) | Baseline | Tool block | Verdict |
|---|---|---|---|
| clock-network power, typical (mW) | 1.239 | 1.247 (+0.6%) | missed (at most 1.115) |
| clock buffers / wire / gates / register pins (mW) | 0.894 / 0.179 / 0.083 / 0.083 | 0.899 / 0.181 / 0.083 / 0.083 | |
| enable setup WNS slow / fast (ps), failing | +17.1 / +454.0, 0 | +23.9 / +454.9, 0 | met |
| setup WNS slow / fast (ps), failing | +89.1 / +408.8, 0 | +78.2 / +396.0, 0 | met |
| hold WNS slow / fast (ps), failing | +23.2 / +9.4, 0 | +22.8 / +8.7, 0 | met |
| skew clk_ctl slow / fast (ps) | 109.5 / 54.8 | 105.5 / 52.7 | met |
| skew clk_host slow / fast (ps) | 28.9 / 18.2 | 22.0 / 9.4 | met |
| skew clk_phy slow / fast (ps) | 45.1 / 22.2 | 42.3 / 19.4 | met |
| slew, capacitance, fanout violations | 0, 0, 0 | 0, 0, 0 | met |
| router markers; signoff drc (45 of 225 windows) | 0; pass | 0; pass | met |
| cell area (um2) | 8,270.6 | 8,268.9 (-0.02%) | met |
| signoff equiv, placement | pass | pass | met |

Every bar but clock power is met, and every skew row fell. The network's power rose by 0.6%. The
stock builder made 4 tree buffers fewer below the merged gates (1,932 against 1,936 BUFx8) and 4
delay buffers more (101 against 97), and its load cells changed by a few inverters. The delay buffers
were not traced to their branches, so where the extra 5 uW of buffer power sits was not read. The
baseline's pool (build/memctl-drop/pool/pool.txt) puts 13.6% of the network within reach of merges and
regrouping, but the skew search kept one merge, whose predicted saving (-0.20% on the merge groups)
is below what the builder's rebalancing cost here.

signoff passed every check of its timing, layout and equiv groups on the tool block but clocks,
which fails on the same register clock pin as the baseline, at 64.0 ps against the baseline's
68.2 ps (limit 60 ps at TT). Its sdc check passes at 949 ps.

![memctl revision 2 tool block of 5e26259](images/memctl-drop-5e26259-cgopt.png)

The picture was drawn by flow/placement_image.tcl from the tool's cgopt.odb (512 gates).
