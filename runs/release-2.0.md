# Release 2.0: `make -j2 all` from an empty build/

Both release runs started on a fresh clone of 8b8841b with build/ linked to an empty folder, on
2026-12-24, side by side on the 15-core machine, with CI of the same commit and a reduced run of
the user guide beside them for the first hour. Nothing was stamped by hand.

    CORES=7 make -j2 all BLOCK=memctl CONFIG=drop
    CORES=4 make -j2 all BLOCK=eccdp

## eccdp

| Stage | Time (s) |
|---|---|
| synth | 17 |
| start | 82 |
| base (copy and finish) | 1,068 |
| judge-base | 349 |
| pool | 29 |
| cgopt (copy, tool run, finish) | 1,641 |
| judge-cgopt | 195 |

The run ends with `compare: fail: 1 bars are not met`, the clock-power row (10.63 mW against at
most 9.571 mW), and make's exit status 2. Every other stage passed.

| Compared with the build of the README's earlier eccdp figures (82ef5bc and f6490aa) | Result |
|---|---|
| synthesized netlist (1_2_yosys.v), placed start (3_place.odb) | byte-identical |
| baseline 6_final.odb | byte-identical |
| baseline judge figures, clock-power pool | identical |
| tool block 6_final.odb | byte-identical to the baseline's (the start was kept) |

The tool of 8b8841b kept the start, as those of 6c29d02 and f6490aa did. Its run took 388 s with 4
threads. Its skew search built 6 batches in 283 s, and every candidate was above its clock's limit
on its skew tree (clk_host 154.0 to 285.6 ps against 148.7 ps, mem_clock 367.9 to 458.3 ps against
325.1 ps at the slow corner), as in runs/eccdp-cgopt.md.

### eccdp again on 5e26259

`CORES=3 make -j2 all BLOCK=eccdp` on a fresh clone of 5e26259 with an empty build/, beside the
end of the memctl run of the same commit, CI and a reduced drop. The tool's files are those of
8b8841b, and every result came out the same.

| Stage | Time (s) |
|---|---|
| synth | 17 |
| start | 165 |
| base (copy and finish) | 1,571 |
| judge-base | 166 |
| pool | 19 |
| cgopt (copy, tool run, finish) | 1,898 |
| judge-cgopt | 137 |

The synthesized netlist, the start, both 6_final.odb and the judge figures and pool are
byte-identical to those of the run of 8b8841b above. The tool kept the start again after 6 skew
batches in 357 s and took 570 s with 3 threads. The run ends with `compare: fail: 1 bars are not
met`, the clock-power row.

## memctl revision 2 at 951 ps (8b8841b)

| Stage | Time (s) |
|---|---|
| synth, revision 2 and revision 1 side by side | 879, 851 |
| start, revision 2 and revision 1 | 795, 760 |
| changes (the tool on the revision 1 start) | 1,219 |
| base (copy and finish) | 6,142 |
| judge-base | 852 |
| pool | 96 |
| cgopt (copy, replay and tool run, finish) | 8,360 |
| judge-cgopt | 831 |

The run took 3 h 22 min and ends with `compare: fail: 9 bars are not met` (clock power and the
skew of clk_host and clk_phy, runs/memctl-drop-cgopt.md). The revision 1 start is byte-identical to
release 1.1's. signoff's sdc check, which the judge runs, failed both routed blocks on the host
period of 951 ps, so the start was made again at 949 ps from 5e26259 with the same command on another
empty build/.

## memctl revision 2 at 949 ps (5e26259)

The run started from an empty build/ on a fresh clone of 5e26259. A session stop ended it while the
tool block was in detailed routing, so its tool stage was not stamped. The same command, run again
on the same clone and build/, found every other stage up to date and made the tool stage, its judge
and the comparison. Nothing was stamped by hand.

| Stage | Time (s) |
|---|---|
| synth, revision 2 and revision 1 side by side | 806, 762 |
| start, revision 2 and revision 1 | 403, 414 |
| changes (the tool on the revision 1 start) | 1,559 |
| base (copy and finish) | 7,874 |
| judge-base | 705 |
| pool | 77 |
| cgopt (copy, replay and tool run, finish), second attempt | 8,264 |
| judge-cgopt | 740 |

The run ends with `compare: fail: 1 bars are not met`, the clock-power row (1.247 mW against at
most 1.115 mW), and make's exit status 2. Every other bar is met, and signoff's sdc check passes on
both blocks (runs/memctl-drop-cgopt.md). The README's memctl revision 2 table comes from this run.

## The full drop on a later tool (9f910d1)

The tool's change list after a replay and the replay's handling of groups left out on the search
budget came after 5e26259. To run them at full size, a fresh clone of 9f910d1 was given a copy of
the 949 ps build/ without its tool stage and ran `CORES=6 make -j2 all BLOCK=memctl CONFIG=drop`. The
tool's files had changed, so make ran the revision 1 change list (changes, 1,298 s) and the tool
stage again, with the start, baseline and its judge up to date.

The revision 1 run differs from the one on 5e26259 because its skew search is bounded in wall time:
on a busier machine it built 5 batches where that run built 4, so its list holds 47 `left` lines
instead of 35. The replay gave 37 left, 8 precondition_enable and 2 register_missing, and its own
changes.tcl holds the 37 `left` lines in 18 groups (r3 to r375). The run after it fixed the 37 gates as
replayed, merged 3 gates, regrouped 3 and moved 5 (-0.45% predicted on the merge groups) in 1,407 s,
and its changes.tcl begins with the 37 carried lines, followed by 19 edits and 12 `left` lines of its
own.
Its tool block routed clean (8,705, 756, 381, 8, 6, 6 and 0 violations; tool stage 9,242 s,
judge 661 s) and `flow/compare.sh` ended with `compare: fail: 5 bars are not met`: clock power
1.239 to 1.242 mW (+0.2%) and the skew of clk_phy (45.1 to 46.4 ps at the slow corner, in both
modes, and at the fast corner). clk_ctl skew fell to 100.3 ps and clk_host to 22.6 ps, and cell area
is 8,265 um2. These are figures of 9f910d1 on a change list that differs from the release's, not
release figures.
