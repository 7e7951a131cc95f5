# cgopt

cgopt is a Tcl package for OpenROAD that works on a placed block before the
clock tree is built. It clones, merges and moves integrated clock gates and
changes which registers each gate drives, so that every gate enable meets setup
once the stock tree is built, and the clock network uses less power than the
stock flow's result. The stock flow (ORFS) continues from the edited database
with its own settings.

It is proved on test blocks written here and taken through ORFS. The first is
memctl, a DDR-style memory controller of about 49,000 cells with 12 SRAMs on
ASAP7 (doc/memctl.rst), and its second RTL revision of about 50,000 cells,
a netlist drop on which the tool's last change list is replayed (doc/memctl.rst, Revision 2). The
second is eccdp, an ECC datapath of about 16,700 placed instances with two SRAMs on IHP SG13G2
(doc/eccdp.rst). Their current starts and baselines are in runs/reset-mend-baselines.md.

## Use

```tcl
lappend auto_path /path/to/tool
package require cgopt
optimize_clock_gates -modes {func func.sdc test test.sdc} -output_dir cgopt_out
```

The commands, options, outputs and formats are in doc/cgopt.rst, the review of
its plan in doc/design_review.rst, and the judge of finished blocks in
doc/judge.rst.

## Test command

```sh
make test
```

It runs the unit tests (tests/unit), the judge's comparison tests
(tests/judge), the reset-crossing check of both memctl revisions and eccdp
(tests/rdc/run.sh, below), memctl's RTL bench (blocks/memctl/tb/run.sh, 19 runs)
on each revision, takes the reduced memctl and eccdp configurations through
synthesis and placement, runs the tool on each and builds the stock clock tree
on its result, then plants the faults of tests/faults/faults.tsv and checks
that each is caught. It needs openroad, yosys, signoff, verilator and ORFS in `$FLOW_HOME`. CI runs it
through `.ci/run`. The judge's sessions on a routed small case need an
8-minute ORFS run and are left out of CI (`JUDGE_LAYOUT=1 tests/judge/run.sh`
runs them).

### Reset-crossing check

`tests/rdc/run.sh` elaborates memctl (both revisions) and eccdp with Yosys and
follows the output of every register that an asynchronous reset clears to the
registers, clock-gate enables and SRAM inputs it reaches. Each such receiver must
be cleared by the same reset, or the reset must assert synchronously to the
receiver's clock. Exceptions are kept in tests/rdc/BLOCK.waive, one per line
(reset pattern, receiver pattern, reason), and a line that matches nothing is an
error. `python3 tests/rdc/rdc.py blocks/BLOCK/design.json` checks one block. It
exits 0 when clean, 1 on a violation or error and 2 when it cannot run, and only
FLOW_HOME is needed. On the RTL before the reset mend (cd44708) it reports 301,
302 and 177 violations, the mended RTL none (runs/reset-crossings.md).

## Full-size runs

```sh
make -j2 all BLOCK=memctl CONFIG=drop   # memctl revision 2: start, baseline, replay and tool run, judge, comparison
make -j2 all BLOCK=eccdp                 # the same for eccdp
make -j2 all BLOCK=memctl                # memctl revision 1 (release 1.1)
make pool BLOCK=memctl                   # the baseline's judge and its clock-power pool alone
make model                               # ordering models of memctl (rumur), outside CI
```

The drop configuration first makes the tool's change list on the revision 1
start (`make changes BLOCK=memctl CONFIG=full`) and replays it on the revision 2
start before the tool runs (doc/user_guide.rst, Netlist drop).

Every stage keeps its database under build/ and is redone only when the
content of its inputs changes (flow/stage.sh). With -j2 the baseline and the
tool run side by side after the start. From an empty build/ `make all` takes
about two and a half hours on 15 threads for memctl, and about three and a
half hours with 7 threads a stage for its drop, beside other runs
(runs/release-2.0.md). It stops with make's error status while a bar is
missed, after writing the comparison.

## Status

### Test blocks after the reset mend

Every reset port of both blocks used to clear its domain's reset at once, so a register cleared by it
could change inside the setup window of a receiver of a running domain, and receivers of one signal
could take it differently (a request queued but not tracked, a torn SRAM write, a torn device command).
The reset synchronizers now assert at edges of their own clock, the link resets of both blocks are
handshakes whose two ends always overlap, memctl's phy reset runs on clk_ctl and its command register
has no reset (doc/memctl.rst and doc/eccdp.rst, Resets). The reset-crossing check above shows every case
on the earlier RTL and none on the mended one, and it found a torn scrub count in eccdp that is mended
too. memctl's hold multicycle into the phy domain applies in functional mode only, from the registers
whose property the bench asserts, so test mode is timed at the same edge (doc/memctl.rst, Clocks and
modes). The flow keeps the phy clock mux's test-mode input off clk_ctl's tree while it is built and
repairs hold in test mode on it, which meets test-mode hold on both revisions (runs/memctl-test-mode-hold.md).
The benches pass on the mended RTL: memctl's 19 runs on each revision (runs/memctl-link-handshake-bench.md)
and eccdp's 35 (runs/reset-crossings.md). Two of memctl's runs clock clk_ctl at five host periods,
where a host link whose ends do not wait for each other restarts its FIFO pointers apart.

The starts and baselines of all three blocks were made again from empty build/ folders on 2be6345 with
`make pool`, and the baselines again with the flow of ba979d8, which changed memctl's and left eccdp's
byte-identical. The memctl baselines routed again with the flow of 38b847d give byte-identical judge figures (runs/reset-mend-baselines.md). The tool has not been run on them, so the tool tables further
down are of the RTL before the mend and name their own starts.

| Bar (starts of 2be6345, baselines of ba979d8, after routing and extraction) | memctl revision 1 | memctl revision 2 | eccdp |
|---|---|---|---|
| start worst setup slack, slow, with the derate, 5 to 10% of the period | clk_ctl +133.8 ps (4.9%), missed; clk_host +92.8 ps (9.8%) | clk_ctl +88.8 ps (3.3%), missed; clk_host +90.9 ps (9.6%) | mem_clock +0.497 ns (7.6%), clk_host +0.340 ns (7.9%), met |
| no enable setup violation at either corner, both modes | met, worst +80.5 ps | met, worst +14.3 ps | met, worst +0.278 ns |
| setup and hold, functional mode, both corners | met | met | met |
| setup and hold, test mode, both corners | met, worst hold +23.2 ps slow, +11.4 ps fast | met, worst hold +32.2 ps slow, +11.7 ps fast | met |
| clock-network power at the typical corner (baseline for the tool) | 1.230 mW | 1.260 mW | 10.243 mW |
| skew, slow / fast | clk_ctl 101.6 / 51.7, clk_host 36.8 / 21.7, clk_phy 39.5 / 19.8 ps | clk_ctl 112.1 / 55.9, clk_host 34.8 / 18.4, clk_phy 86.1 / 40.1 ps | mem_clock 272.6 / 110.3, clk_host 265.6 / 103.0 ps |
| slew, capacitance and fanout violations; router markers | 0, 0, 0; 0 | 0, 0, 0; 0 | 0, 128, 0 (Known issues); 0 |
| signoff | timing, layout and equiv pass but the clocks check (Known issues); bench 23 of 23 | timing, layout and equiv pass; bench 23 of 23 | timing, layout, equiv, bench, crossings, structure, rtl, gatesim, drc and lvs pass |
| cell area | 8,243.4 um2 | 8,422.0 um2 | 358,629 um2 |

### Release 2.0

This is release 2.0 of cgopt, on memctl after a netlist drop (revision 2) and on eccdp, whose figures
in this section and the three that follow are of the blocks' RTL before the reset mend. Each merge
and clone is held to its clock's register-arrival window from the trial tree, skew is settled on
skew trees of candidate sets in batches, one clock at a time, and the confirmation tree never keeps
a tree above the start's skew (doc/cgopt.rst, Register arrivals and Confirmation). After a drop the
change list of the previous revision is replayed, with an outcome and a reason for each line, and
the run that follows takes the replayed gates as decisions (doc/cgopt.rst, Replay).

The release figures come from `make -j2 all` on fresh clones of 5e26259 with empty build/ folders
(runs/release-2.0.md): memctl revision 2 below, and eccdp, whose start, routed blocks and judge
figures were byte-identical to those of 8b8841b. The clock-power bar is missed on both blocks.
Every other bar is met on both. Since 5e26259 the replay writes its own change list, which the run
after it carries at the head of its own, and a group left out on the skew search's budget (then in time, now in trees) is no
longer a replayed decision (doc/cgopt.rst, Replayed change list and Decisions). These change only
the change lists and what a replay fixes, and were run on the full drop of 9f910d1, where the
routed tool block missed clock power (+0.2%) and clk_phy skew (+1.3 ps) on a
revision 1 change list that the busier machine made longer (runs/release-2.0.md). From 388ab92 a replay or run that has no edit left after its skew
search stops the start's trees instead of waiting for them (doc/cgopt.rst, Confirmation), which
changes no decision and was run on the reduced drop only.

### Since release 2.0

The tool now reads each gate's enable activity (`-activity`), which the flow's `activity` stage
derives from the block's own testbench on the start's RTL and checks against the start netlist. On
memctl revision 1 it lists 501 gates (273 under 1%) and on eccdp 236 (39 under 1%), within 2.0e-4
and 1e-6 of the judge's figures on the routed baselines (doc/cgopt.rst, Enable activity). The cost can
place a gate at the clock buffer that drives it on the trial tree and keep it there with status FIRM,
since the stock builder moves every other gate to the middle of its registers (doc/cgopt.rst,
Full-rate tree and Placement). That location is off by default after its first full-size runs (below).
Groups are ranked by gain, the decision's own cost with the enable penalty, so a group that mends an
enable is kept whenever its trees pass (design review B1). The skew search is bounded by a number of
trees (`-skew_trees`, 18) instead of seconds, run times go to times.tsv, and identical inputs give a
byte-identical change list, report and database whatever the thread count (design review B8).

The first full-size runs of this method, with the location on (tool of 47dd9d6), miss the
clock-power bar on both blocks. On memctl revision 1 every clk_ctl skew tree rose to 120.2 to
187.3 ps against 106.6 ps and the start was kept (0.0%, runs/memctl-cgopt.md). On eccdp two
mem_clock groups were kept, every routed skew fell, clock power fell by 0.1% and one setup endpoint
failed by 1.8 ps (runs/eccdp-cgopt.md). Trial trees on memctl's frozen start show why: fixed at
their driving buffers, the 273 gates of under 1% raised clock power by 3.1%, and fixed at the tops
of their gate-only branches by 27.6%, because the builder pads the clock with delay buffers for
their longer gated nets (runs/memctl-gate-location-trial.md). These are not release figures; the
release tables below are unchanged.

| Bar (first runs of the location method, tool of 47dd9d6) | memctl revision 1, start of f3161f8 | eccdp, start of 237f91f |
|---|---|---|
| clock power, baseline to tool (mW) | 1.176 to 1.176 (start kept, not routed again) | 10.635 to 10.622 (-0.1%), missed |
| enable setup | met (start) | met, worst +149 ps slow |
| setup and hold of other endpoints | met (start) | one setup endpoint at -1.8 ps, missed |
| skew, every clock | met (start) | lower on both clocks at both corners, met |
| tool run time | 1,960 s with 7 threads, missed | 409 s with 4 threads, met |

CI (`.ci/run` from a fresh clone, HOME unset) runs the unit and judge tests and the reset-crossing
check, the reduced memctl chain and the reduced eccdp chain side by side, a second run of the reduced
memctl tool at another thread count whose outputs must be byte-identical to the first, then the planted
faults. It passed at 1312e2a: 11 passed, 0 failed, in 741 s on a machine shared with other runs (596 unit
tests, 3 listed misses, the reset-crossing check and its planted cases, the reduced memctl and eccdp of
the mended RTL through the tool and the stock tree, identical outputs at 5 and 2 threads, the
constraints' revision check, each planted fault caught). On the tree of ba979d8, the code of this
README, it passed 11 of 11 again in 1,231 s beside two full-size routes.

### memctl revision 2 (netlist drop)

Revision 2 adds a bank of 16 write counters with their own gates, renames the response FIFO and the
write buffer, changes the enable of the four phy read-data gates and removes four gates
(doc/memctl.rst, Revision 2). Its host period is 949 ps, within the block's limit of 0.95 ns, and
its start of 5e26259 leaves clk_ctl +232.2 ps (8.5%) and clk_host +83.0 ps (8.7%)
(runs/memctl-drop-start.md). The change list of the tool on the revision 1 start (35 lines, all
`left`, since that run kept its start) replays with 25 `left`, 8 `precondition_enable` and 2
`register_missing` outcomes. The run after it fixed the 25 replayed gates as decisions and spent no
tree on them. It merged one queue entry's fields gate into its row gate and regrouped request FIFO
entry 0 on clk_host, and its confirmation tree passed (runs/memctl-drop-cgopt.md).

The routed tool block meets every bar but clock power, which rose by 0.6%: the stock builder made 4
tree buffers fewer and 4 delay buffers more. Every routed skew fell. Both blocks fail signoff's clocks
check on one register clock pin at the typical corner (Known issues), the tool block at 64.0 ps and
the baseline at 68.2 ps.

| Bar (memctl revision 2, after routing and extraction, judged against the baseline) | Baseline of 5e26259 | Tool of 5e26259 after the replay | State |
|---|---|---|---|
| start worst setup slack, slow, with the derate, 5 to 10% of the period | clk_ctl +232.2 ps (8.5%), clk_host +83.0 ps (8.7%) | | met |
| host period within the block's limit of 950 ps (signoff sdc) | 949 ps, pass | 949 ps, pass | met |
| no enable setup violation at either corner, both modes | 0 (worst +17.1 ps) | 0 (worst +23.9 ps) | met |
| clock-network power at the typical corner, at least 10% below the baseline | 1.239 mW | 1.247 mW (+0.6%) | missed |
| setup and hold on other endpoints, both modes and corners | no failing endpoint | no failing endpoint | met |
| skew clk_ctl, slow / fast | 109.5 / 54.8 ps | 105.5 / 52.7 ps | met |
| skew clk_host, slow / fast | 28.9 / 18.2 ps | 22.0 / 9.4 ps | met |
| skew clk_phy, slow / fast | 45.1 / 22.2 ps | 42.3 / 19.4 ps | met |
| slew, capacitance and fanout violations | 0, 0, 0 | 0, 0, 0 | met |
| router markers; signoff drc (45 of 225 windows) | 0; pass | 0; pass | met |
| cell area, at most +3% | 8,270.6 um2 | 8,268.9 um2 (-0.02%) | met |
| logic equal (signoff equiv), legal placement | pass | pass | met |
| replay: an outcome and a reason for every line | | 35 of 35 lines | met |
| tool run time, aim 20 minutes | | replay 522 s, run 1,566 s (26 minutes), 7 threads, one confirmation tree | missed |

The first release run of the drop, on 8b8841b at a host period of 951 ps, failed signoff's sdc check
on both blocks, since the period is over the block's limit. Its tool kept 7 queue-entry merges and
the phy read-data group and took 2.2% off the routed clock network, with routed skew of clk_host and
clk_phy above the baseline's (runs/memctl-drop-cgopt.md).

### memctl revision 1 (release 1.1, kept as released)

The table below is release 1.1's, on the start of f3161f8 (runs/memctl-start.md, baseline in
runs/memctl-baseline.md). Its routed blocks were not made again for release 2.0. The revision 1
start that the drop run made again is byte-identical to that start, and the tool of 8b8841b kept it
too (runs/memctl-drop-cgopt.md). The baseline fails signoff's clocks check on four register clock
pins (Known issues).

| Bar (memctl, after routing and extraction, judged against the baseline) | Baseline | Tool of 1503aea and of a0dd2c7 | State |
|---|---|---|---|
| start worst setup slack, slow, with the derate, 5 to 10% of the period | clk_ctl +137.2 ps (5.0%), clk_host +89.3 ps (9.4%) | | met |
| no enable setup violation at either corner, both modes | 0 | 0 | met |
| clock-network power at the typical corner, at least 10% below the baseline | 1.176 mW | 1.176 mW (0.0%) | missed |
| setup and hold on other endpoints, both modes and corners | no failing endpoint | no failing endpoint | met |
| skew clk_ctl, slow / fast | 85.4 / 48.9 ps | 85.4 / 48.9 ps | met |
| skew clk_host, slow / fast | 18.3 / 13.0 ps | 18.3 / 13.0 ps | met |
| skew clk_phy, slow / fast | 38.1 / 28.1 ps | 38.1 / 28.1 ps | met |
| slew, capacitance and fanout violations | 0, 0, 0 | 0, 0, 0 | met |
| router and drc markers | 0 | 0 | met |
| cell area, at most +3% | 8,031.9 um2 | 8,031.9 um2 (0.0%) | met |
| logic equal (signoff equiv), legal placement | pass | pass | met |
| tool run time, aim 20 minutes | | 483 s with 12 threads (a0dd2c7), no confirmation tree | met |

The tool of 1503aea kept no edit and handed the flow the start's database unchanged, so its
routed block gives the baseline's figures. The run before it (c188886) wrote the same placement
with its clock nets in a new order, and its routed skew of clk_host and clk_phy moved by up to
3.1 ps with nothing else changed (runs/memctl-cgopt.md).

`make -j2 all BLOCK=memctl` from an empty build/ on a fresh clone of 638319f gave every figure of
this table, with a byte-identical start (runs/memctl-release.md). The tool of a0dd2c7, which derives
from the libraries whatever its trial tree does not give (here the gate delay of the SRAM gates'
ICGx2), was then run on the same start by `make compare` and again kept the start and handed on its
database unchanged; its routed block (stage `cgopt` 4,187 s) gave judge figures identical to the
run of 1503aea, with the same 8,907, 767, 397, 6, 0 markers per pass.

The figures of release 1.0 (tool of 5c383d0 on the start of d031b5b: clock power -7.2%, clk_ctl
skew 163.6 to 214.1 ps, 114 and 38 slew pins at SS, 43 minutes) are in
runs/memctl-d031b5b-cgopt.md.

### eccdp

The start of 237f91f (runs/eccdp-start.md) and its baseline (runs/eccdp-baseline.md) were made by
`make all BLOCK=eccdp` with content stamps. The baseline routes to zero markers and passes every
signoff check that was run on it: timing, layout, power, IR drop, drc, lvs, and the function and
logic groups with the crossings listed (coverage and mutants not run). Its hold
at the SRAM data inputs needed a second hold repair at global route (runs/eccdp-baseline.md). The
tool names no block or kit: its latency model is fitted on the block's trial tree, and anything
the trial does not give is derived from the block's own libraries (doc/cgopt.rst, Library model).
On eccdp it kept the start in three attempts, so the clock-power bar is missed with no saving
(runs/eccdp-cgopt.md). `make -j2 all BLOCK=eccdp` from an empty build/ gave every figure of the
table again on a fresh clone of 82ef5bc on another machine, and for release 2.0 on a fresh clone
of 8b8841b, with byte-identical start and routed blocks (runs/release-2.0.md).

| Bar (eccdp, after routing and extraction, judged against the baseline) | Baseline | Tool of 6c29d02, f6490aa and 8b8841b | State |
|---|---|---|---|
| start worst setup slack, slow, with the derate, 5 to 10% of the period | clk_host +0.383 ns (8.9%), mem_clock +0.430 ns (6.6%) | | met |
| no enable setup violation at either corner, both modes | 0 (worst +0.195 ns) | 0 | met |
| clock-network power at the typical corner, at least 10% below the baseline | 10.635 mW | 10.635 mW (0.0%) | missed |
| setup and hold on other endpoints, both modes and corners | no failing endpoint | no failing endpoint | met |
| skew clk_host, slow / fast | 189.3 / 75.1 ps | 189.3 / 75.1 ps | met |
| skew mem_clock, slow / fast | 366.9 / 149.8 ps | 366.9 / 149.8 ps | met |
| slew, capacitance and fanout violations | 0, 128, 0 | 0, 128, 0 | met (the 128 are the SRAM A_DOUT pins, Known issues) |
| router markers; signoff drc | 0; pass | 0; pass | met |
| cell area, at most +3% | 355,245 um2 | 355,245 um2 (0.0%) | met |
| logic equal (signoff equiv), legal placement | pass | pass | met |
| tool run time, aim 20 minutes (set for memctl) | | 174 s (6c29d02), 595 s (f6490aa) with 8 threads, 388 s (8b8841b) with 4 | met |

| Part | State |
|---|---|
| cgopt: model, latency fit, library model, arrival windows, timing with the derate, decisions, placement, acceptance in every mode, skew trees and confirmation, verification, change list, replay, report | built; 596 unit tests pass (IHP SG13G2 cases among them), 3 listed misses |
| memctl: RTL, bench, constraints, flow, ordering models | built, reset mend included; starts of 2be6345 for both revisions, outside the start band on clk_ctl; 19 of 19 bench runs pass on each revision, in CI too (signoff's bench 23 of 23 items on each, runs/memctl-link-handshake-bench.md); both baselines routed clean, timing met in both modes (runs/reset-mend-baselines.md). The tool figures are on the earlier starts of f3161f8 and 5e26259 |
| eccdp: specification, RTL, bench, constraints, flow | built, reset mend included; start of 2be6345 in the band; 35 bench runs pass; baseline routed clean and signed off (timing, layout, power, ir, drc, lvs, bench, crossings, structure, rtl, gatesim; coverage and mutants not run). The tool figures are on the earlier start of 237f91f |
| reset-crossing check (tests/rdc) | built and in CI; fails on the RTL before the mend (301, 302 and 177 violations), passes on the mended RTL (runs/reset-crossings.md) |
| user guide (doc/user_guide.rst) | worked example followed from a clean checkout on the reduced start and tool of b868483; Netlist drop followed from a clean checkout of d064352 on the reduced drop at 949 ps (its compare step not run) |
| netlist drop of memctl | at 949 ps (5e26259): start frozen, baseline and the tool run after the replay routed clean and judged, every bar met but clock power (runs/memctl-drop-cgopt.md); at 951 ps (8b8841b): the same, replaced since its period failed signoff's sdc check |

## Known issues

- **Test-mode hold buffers.** Test-mode hold into memctl's phy domain, which
  the functional-mode multicycle no longer hides, is met by a hold repair
  against the test-mode constraints on the built tree, after the flow has
  kept the phy clock mux's test-mode input off clk_ctl's tree. The repair
  inserts 2,234 and 2,350 hold buffers (2.1% and 2.0% of cell area),
  and the first full-size run of it stopped in detailed placement until the
  step was given a wider reach (runs/memctl-test-mode-hold.md).
- **memctl starts outside the start band.** The starts of 2be6345 leave
  clk_ctl +133.8 ps (4.9%) on revision 1 and +88.8 ps (3.3%) on revision 2,
  on the scheduler's queue-entry age and dependency gates, against the 5 to
  10% that the clock-power bar is judged from. The controller period of
  2.72 ns is the block's limit and cannot rise. The tool has not been run on
  these starts (runs/reset-mend-baselines.md).
- **Reset assertion takes cycles.** A reset port now takes two to four
  edges of its clock to reach its domain, and the link handshakes add the
  other clock's cycles, so host_cmd_ready, host_rsp_valid and the eccdp ports
  fall a few cycles after the port (doc/memctl.rst and doc/eccdp.rst,
  Resets). Every reset port must be asserted after power-up with its clock
  running, since the synchronizer outputs start unknown. Four-state
  simulation from unknown values was not run; eccdp's link query and
  acknowledge registers have no reset.
- **Reset-crossing check.** It reasons on structure only: paths through
  latches, into clock or clear pins and to output ports are not followed,
  every register cleared by a reset is taken to change, and clocks are
  compared by the root traced through buffers, gates and muxes
  (runs/reset-crossings.md). signoff's crossings check does not judge reset
  crossings, and it is not configured for memctl (no [[crossing]] entries),
  nor is the structure check's list of unread inputs (host_cmd_addr[27:26]).
- **Hold buffers on the phy reset.** The synchronized phy reset is launched
  from clk_ctl and keeps the same-edge hold check into the phy domain, which
  the flow met in functional mode with a chain of hold buffers ahead of
  u_phy_port.rdata_valid's clear.
- **Clock power on memctl.** Missed after three runs of the
  method of release 1.1 on the start of f3161f8 (runs/memctl-cgopt.md):
  every candidate set of clk_ctl groups was above the start's skew on its
  tree (best 108.7 against 106.6 ps), so the tool kept the start and saves
  nothing (bar 10%; the baseline's pool is 14.6% from merges and
  regrouping). In those runs 27 gates of 20 groups, each placed and
  accepted in the run, ended with reason no_legal_space. The skew search's
  rebuild dropping such groups is a fault found later on eccdp and fixed
  in 6c29d02. The tool with the batch search of the third eccdp attempt,
  which carries that fix, was run on this start as a probe (not routed): no
  gate ended with no_legal_space, and its 5 batches held 10 of the 98
  clk_ctl groups and left out 5, with no candidate passing (nearest 67.4 against 67.0 ps at the fast
  corner, with clk_phy 51.8 against 51.6 ps), so the start is kept again.
  With single-group batches (c327ce7) 19 clk_ctl groups were tried alone,
  each from 110.0 to 187.4 ps against 106.6 ps, and 79 were not reached
  within the budget (runs/eccdp-cgopt.md). Arrival windows, the level rule and kept gate sites did not
  change that, because the stock builder rebalances the whole top tree of
  a clock when its sinks change. Not tried: judging candidates on routed
  skew rather than on the tree, and edits planned together with the
  builder's top tree.
- **Clock power on memctl revision 2.** Missed with the method of the
  release, which holds every routed skew (bar 10%). On the frozen start of
  5e26259 the skew search kept one merge and one regrouping (-0.20%
  predicted on the merge groups), and the routed network rose by 0.6%
  (1.239 to 1.247 mW), since the stock builder added 4 delay buffers while
  it made 4 tree buffers fewer. The best figure, -2.2%, came from the 951 ps
  start of 8b8841b, whose tool kept 7 queue-entry merges and the phy
  read-data group. There routed clk_phy skew rose from 43.4 to 52.1 ps at
  the slow corner although its skew tree passed, and clk_host, which kept
  no edit, rose from 23.5 to 25.8 ps, with the cause not read
  (runs/memctl-drop-cgopt.md). The baseline's pool puts 13.6% within
  reach of merges and regrouping. The limit is the same as on revision 1:
  the stock builder rebalances the tree of a clock whose gate sinks change.
- **Skew on the tree stands in for routed skew.** The baseline's clk_ctl
  skew is 106.6 ps on its tree and 85.4 ps routed, since the three ungated
  registers that set the tree's early end are not earliest once routed.
  The guard band of 5.3 and 0.8 ps comes from the routed pairs of release
  1.0 and was not measured again on this start, because no edited block was
  routed.
- **Clock slew at the typical corner.** signoff's clocks check fails on
  the memctl revision 1 baseline of ba979d8, which the stock flow builds with
  no edit: four register clock pins of the phy read-data slice 1 reach 73.8 ps
  against 60 ps (79.0 ps with the flow of 2be6345), whose cause was not read.
  The revision 2 baseline passes it. On the earlier starts both revisions failed it (69.1 ps on four
  pins of slice 2, runs/memctl-baseline.md; 68.2 ps on one pin,
  runs/memctl-drop-baseline.md).
- **Net order.** The stock tree builder follows the order of the clock
  nets in the database. Undone edits recreate nets, and the tool of
  c188886, which kept no edit, gave a block whose routed clk_host and
  clk_phy skew were 1.8 and 3.1 ps above the baseline's with the start's
  instances and locations. A run that keeps no edit now writes its input
  database unchanged; a run that keeps edits carries this effect in its
  tree.
- **Tool run time on memctl** is over the 20-minute aim. On revision 1 the
  tool of 47dd9d6 took 1,960 s with 7 threads beside other runs: 835 s of
  edits and 907 s for the start's trees and 18 skew trees
  (runs/memctl-cgopt.md). After the drop, the tool of 5e26259 took 522 s
  for the replay and 1,566 s for the run (runs/memctl-drop-cgopt.md).
- **Gate location.** The stock builder moves every clock gate of status
  PLACED to the middle of its registers, 493 of memctl's 501 gates by 5.8 um
  on average, so the tool's own moves of gates that it does not fix are
  undone too. A gate fixed away from its registers makes the builder delay
  its whole clock with delay buffers (runs/memctl-gate-location-trial.md,
  whose scripts in flow/move_trial run at 6af0d5f on the start of f3161f8
  and are outside the flow and CI), so the location up the branch is off by
  default. Design review L2 (no
  tree measures clock power), L9, L15 and L18 to L20 are open.
- **Activity of the reduced configurations.** The testbenches run the
  design at its default parameters only, so the reduced configurations,
  CI's among them, run the tool with the default activity of 0.3.
- **Setup held only at zero on the confirmation tree.** An endpoint other
  than an enable fails the tree only below zero, so a register that the
  tool regroups can lose most of its slack there and miss setup once
  routed, as one eccdp register did by 1.8 ps (runs/eccdp-cgopt.md).
- **Clock power on eccdp.** Missed after three attempts (runs/eccdp-cgopt.md),
  0.0% against 10%; the baseline's pool is 29.1%, almost all in merges.
  In the first (tools of 237f91f and 57f02e9) every skew tree of clk_host
  was above the start tree's 154.0 ps (171.5 ps with the two smallest merge
  groups), and the rebuild of the skew search had dropped the FIFO merge
  groups, most of the pool, with no_legal_space. The second (6c29d02)
  places such groups again; they reach the skew trees, and every clk_host
  candidate is still above the start (171.5 to 252.7 ps). The builder pads
  the ungated branch with whole delay buffers of about 90 ps (5 on the
  start tree's ungated clk_host branch, 4 with the two smallest merge
  groups, whose ungated registers then arrived 91 ps earlier on average).
  The one mem_clock set that passed its skew tree was built there with the
  clk_host groups in, and gave 419.7 ps against 330.4 ps on the
  confirmation tree without them. The third attempt builds every skew tree
  on a combination that the confirmation can build, settling the clocks one
  at a time and trying the groups in batches: none of the 23 groups, tried
  alone, kept its clock's tree under the limit (clk_host 154.0 to 285.6 ps against a
  limit of 148.7 ps, mem_clock 367.9 to 458.3 ps against 325.1 ps). A single merge moved its own clock's skew by 0.0 to
  +131.6 ps and, for clk_host groups, the untouched mem_clock by up to
  +216.7 ps, because the stock builder rebalances every clock of the block
  with whole delay buffers when gate sinks change. The tool has no
  prediction of that rebalancing (design review S12). On the reduced eccdp
  start the same search keeps 6 of 9 clk_host groups (-6.5% predicted for
  the merge groups) and passes its confirmation tree.
- **eccdp checks not run.** signoff's coverage and mutants checks were not
  run. The stricter antenna deck found nothing on the baseline; it was not
  run on the tool block, whose database equals the baseline's. Early sign-off does not catch a removed set_max_delay on a crossing,
  since signoff then counts the plain cross-clock check as timed.
- **SRAM pin limit in the judge.** The kit's SRAM Liberty gives A_DOUT a
  max_capacitance of 6.4e-14 in pF units. The flow reads a run-time copy
  with 0.064 pF, and signoff holds the pins to the SDC's limit
  ([[timing.macro_pin]]), but the judge reads the kit's views, so it counts
  the 128 A_DOUT pins as capacitance violations on every eccdp block. The
  comparison is unaffected, since baseline and tool block count the same.
- **SRAM hold at global route.** The eccdp flow repairs hold a second time at
  global route with 0.15 ns more hold uncertainty at the SRAM clock pins,
  since the global routes read wire capacitance 29% above the extraction
  and the SRAM inputs lost up to 0.178 ns of hold slack once routed
  (runs/eccdp-baseline.md). The figure is taken from one routed block.
- **Skew guard band and noise allowance** (5.3 / 0.8 ps and 0.5 ps) were
  measured on memctl (ASAP7) and are used unchanged on eccdp. They only
  make the skew rule stricter; no routed IHP pair exists to measure them.
- **Replay matches registers by name.** On the full drop the four reorder
  response-data gates, whose enable function is unchanged but whose full
  cones read the renamed return FIFO, are skipped with precondition_enable
  and decided afresh by the run after the replay (runs/memctl-drop-cgopt.md).
  On the reduced drop (the user guide's pass of d064352) the four renamed
  return FIFO entries were tried and undone, two of which revision 1's run
  had undone under their old names. Matching renamed
  registers by function is not built.
- **Change list after a replay.** A replay writes a change list beside
  decisions.tsv, and the run after it begins its list with those lines, so a
  later drop that replays the run's list keeps the replayed decisions
  (doc/cgopt.rst, Replayed change list). A group number that appears in two
  separate runs of lines of the old list is carried as one group, at its
  first place. In the user guide's pass on the reduced drop (d064352) the
  run's list began with the replay's 19 lines, unchanged. On a reduced drop
  start kept from a build at 951 ps, the run's list (3 carried `left` lines,
  then 7 edits and 17 `left` lines of its own) replayed on the drop's start
  with every line applied or left and gave the run's netlist and placement.
  With `-trial_tree 0` the same replay undid the run's 7 edits on a hold
  check 0.1 ps under the start's, since acceptance then reads other
  latencies than the run did.
- **Stamps of a block's configurations.** Every `*.mk` of a block is an
  input of the start of each of its configurations, so an edit of drop.mk
  makes the revision 1 stages run again, with identical results.
- **signoff's design check** fails on both memctl revisions: the bench has
  19 runs and signoff allows 12. The runs were not cut, and the design and
  bench groups are not part of the judge's signoff run.
- **Routing cure costs area.** The start routes clean (zero violations in
  five passes, runs/memctl-baseline.md) only since synthesis leaves out the pin-dense AND-OR, AND3,
  AND4, OR3 and AO21 masters, which costs about 5% of cell area and slowed
  the logic enough that clk_ctl went from 2,660 to 2,720 ps. The 60%
  placement of the same netlist left only 4.5% on clk_host and was not
  routed (runs/memctl-d031b5b-start.md).
- **Bench depth.** The bench is smoke-level for a test block: signoff's
  coverage and mutants checks were not run, and test mode is not simulated.
  The eight directed tests that doc/memctl_model.rst draws from the
  models' planted-fault counterexamples are not yet in the bench.
- **memctl bench from random register starts.** The workload run stops at
  2 ns on the assertion command_release_at_phy_fall of memctl_phy_port for four
  of seven random starts (+verilator+rand+reset+2) and from all ones, because
  the assertion is not held off before the first reset
  (runs/memctl-link-handshake-bench.md). The bench runs of run.sh and CI start
  from zeros. eccdp's bench is not in the test command.
- **Phy and test budgets are assumed.** 90 ps of hold and a quarter
  controller period of clock-to-data after the falling edge of phy_clk are
  an assumed device figure, as are the tester's quarter-period budgets in
  test mode (read data, test_mode and the strobe of the phy outputs, all
  against the test clock at the registers' mean arrival).
- **Listed misses of the unit tests** (tests/unit/misses.tsv): a fixed
  gate's predicted CK latency is 13.7 ps off the stock tree's relative to a
  free gate (limit 10 ps); in the derate case the confirmation tree undoes
  the move that fixes the derated enable, and the enable still fails; the
  same case's prediction after the run is +83.2 ps where the stock tree
  gives -10.1 ps.
- **Run after a replay.** A replay writes decisions.tsv, and
  `optimize_clock_gates -decisions FILE` takes the gates that replay
  created, moved or found left alone by the earlier run as decisions
  (reason replayed), so it spends no tree on them. On the full and reduced
  drops no skew or confirmation tree named a replayed gate. After a run whose confirmation kept the start,
  every group that its trees tried is recorded as left alone, so a run after
  a replay never retries them, and a register that a drop adds under a
  decided gate stays on that gate.
- **Blame of a whole clock.** An endpoint failure on a confirmation tree
  that only the clock root explains, such as a latency shift that the
  builder spreads over a whole clock, undoes every group of that clock
  (design review C5).
- **PSM-0069 on the start of e7749ae.** Both blocks of that start stopped
  in the flow's final report on a VDD connectivity failure whose cause was
  not found (the databases were not kept). The flow now checks both supply
  nets ahead of the stock drop analysis and names what is cut off; on the
  baseline of d031b5b both nets passed.
- **signoff drc on a sample.** signoff's drc check runs the deck on 40 of
  the die's 196 windows.
- **Deep enables.** Enable cones are cut after 200 cells, and the cut nets
  carry synthesized names. The change list records the full cone of such a
  gate, and replay compares it when the cut cones differ; a full cone over
  20,000 cells or with a combinational loop is not recorded, and a cut cone
  that matches is trusted without the full one. The 256-pattern signature
  can miss a change of a function that is rarely true.
- **A renamed object in the constraints** stops the model build with an
  error that names it, rather than being reported as a violation.
- **Judge in CI.** The judge's sessions on a routed small case take an
  8-minute ORFS run and are not in CI; the comparison tests are.
- **Stock flow.** With two corners in one session the flow gives a divided
  clock the slow corner's latency at the fast corner; the memctl constraints
  work around it (doc/memctl.rst), and the same flow serves baseline and
  tool run.
