# memctl: release run of `make all` from an empty build/ (release 1.0)

This record describes the release run of release 1.0 on the start of d031b5b, which the start of
f3161f8 has superseded (runs/memctl-release.md).

`make -j2 all BLOCK=memctl` ran on a fresh clone of commit ab4c079, with build/ linked to an
empty folder and CORES unset (15 threads for every ORFS step and for the tool). It started at
01:17 and ended at 03:45, 2 h 28 min, with baseline and tool run side by side after the start.
Nothing was stamped by hand. Its inputs are those of the README's figures: the commits after
5c383d0 up to ab4c079 change documents, tests, the script that draws the placement picture (no
stage reads it) and flow/flow.sh (the ORFS sub-make leaves an outer jobserver, below), and no line
of the tool, the block or the flow settings.

| Stage | Time (s) |
|---|---|
| synth | 621 |
| start | 323 |
| base (copy and finish) | 4,345 |
| judge-base | 895 |
| pool | 70 |
| cgopt (copy, tool run, finish) | 7,016 |
| judge-cgopt | 922 |

The run ends with `compare: fail: 5 bars are not met` and make's exit status 1, as the clock-power
row and the four clk_ctl skew rows (two modes, two corners) are missed. Every other stage passed.

## Against the earlier runs of each stage

The earlier stages ran one at a time under make, the start with 8 threads, the baseline's finish
with 7 and the tool stage with 12 (runs/memctl-d031b5b-start.md, runs/memctl-d031b5b-baseline.md,
runs/memctl-d031b5b-cgopt.md). This run gave the same results:

| Compared | Result |
|---|---|
| synthesized netlist (1_2_yosys.v) | byte-identical |
| placed start (3_place.odb): name, master, location and orientation of 49,794 instances | identical |
| tool outputs: change list, report.tsv, confirm.tsv, netlist | byte-identical |
| tool log: every group line and confirmation line, times left out | identical |
| detailed route, violations after each pass | baseline 8,848, 822, 515, 8, 1, 1, 0; tool 8,666, 763, 412, 3, 2, 2, 0, as before |
| routed blocks (6_final.odb), every instance as above | identical for both (103,644 instances on the baseline) |
| signoff report.json of both blocks: verdict, each check's state, figures | identical |
| judge figures of both blocks, clock-power pool, comparison.tsv | identical |

So thread count did not change any figure, and the README's bar table stands as made by this
run. The placement picture of runs/memctl-d031b5b-cgopt.md shows this run's tool block as well.

The tool took 3,106 s here against 2,602 s alone, since the baseline's route shared the
machine: edits 438 s, confirmation 2,525 s.

## Fix found by the run

The first attempt, on b868483, stopped in the start stage: under `make -j2` the ORFS sub-make
joined make's jobserver and ran its own targets in parallel, and it stopped on a missing
2_1_floorplan.sdc. flow/flow.sh now clears MAKEFLAGS for the ORFS sub-make (ab4c079), and the
second attempt above ran through.

After the run the clone was moved to 8f3f342, and `make all` there found all six stamped stages up
to date and only redid the comparison.
