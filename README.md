# cgopt

cgopt is a Tcl package for OpenROAD that works on a placed block before the
clock tree is built. It clones, merges and moves integrated clock gates and
changes which registers each gate drives, so that every gate enable meets setup
once the stock tree is built, and the clock network uses less power than the
stock flow's result. The stock flow (ORFS) continues from the edited database
with its own settings.

It is proved on test blocks written here and taken through ORFS. The first is
memctl, a DDR-style memory controller of about 49,000 cells with 12 SRAMs on
ASAP7 (doc/memctl.rst, runs/memctl-start.md).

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
(tests/judge), takes the reduced memctl configuration through synthesis and
placement, runs the tool on it and builds the stock clock tree on the result,
then plants the faults of tests/faults/faults.tsv and checks that each is
caught. It needs openroad, yosys, signoff and ORFS in `$FLOW_HOME`. CI runs it
through `.ci/run`. The judge's sessions on a routed small case need an
8-minute ORFS run and are left out of CI (`JUDGE_LAYOUT=1 tests/judge/run.sh`
runs them).

## Full-size runs

```sh
make -j2 all BLOCK=memctl   # start, baseline, tool run, judge and comparison
make pool BLOCK=memctl      # the baseline's judge and its clock-power pool alone
make model                  # ordering models of memctl (rumur), outside CI
```

Every stage keeps its database under build/ and is redone only when the
content of its inputs changes (flow/stage.sh). With -j2 the baseline and the
tool run side by side after the start, and `make all` takes about two and a
half hours on 15 threads from an empty build/. It exits with status 1 while
a bar is missed, after writing the comparison.

## Status

This is release 1.0 of cgopt on memctl. The tool runs on the full block, keeps every invariant,
and its routed block meets the enable, timing, slew, area, DRC and equivalence bars against the
baseline, but it misses the clock-power bar (-7.2% of 10%) and the skew bar on clk_ctl. Both
stay open after the runs listed under Known issues (runs/memctl-cgopt.md,
runs/memctl-5f67d37-cgopt.md).

The figures come from the memctl start of commit d031b5b (runs/memctl-start.md), its baseline
(runs/memctl-baseline.md) and the tool of commit 5c383d0 on that start (runs/memctl-cgopt.md),
every stage made by `make` with content stamps. The start is synthesized without the pin-dense
AND-OR, AND3, AND4, OR3 and AO21 masters, placed at 65% utilization, with periods of 2,720 ps
(clk_ctl) and 950 ps (clk_host). The bench passes all 17 runs at these periods. CI (`.ci/run`
from a fresh clone, HOME unset) passed at dd0f0c5: 5 passed, 0 failed, 13 minutes. `make -j2 all`
from a fresh clone of ab4c079 with an empty build/ gave every figure of the table below again, to
the last digit, in 2 h 28 min (runs/memctl-release.md).

| Bar (memctl, after routing and extraction, judged against the baseline) | Baseline | Tool of 5c383d0 | State |
|---|---|---|---|
| start worst setup slack, slow, with the derate, 5 to 10% of the period | clk_ctl +146.9 ps (5.4%), clk_host +74.1 ps (7.8%) | | met |
| no enable setup violation at either corner, both modes | 0 | 0 | met |
| clock-network power at the typical corner, at least 10% below the baseline | 1.300 mW | 1.207 mW (-7.2%) | missed |
| setup and hold on other endpoints, both modes and corners | no failing endpoint | no failing endpoint | met |
| skew clk_ctl, slow / fast | 163.6 / 85.0 ps | 214.1 / 108.8 ps | missed |
| skew clk_host, slow / fast | 30.8 / 20.8 ps | 30.5 / 18.6 ps | met |
| skew clk_phy, slow / fast | 74.9 / 40.3 ps | 45.5 / 24.8 ps | met |
| slew, capacitance and fanout violations | 114 slew at SS, 0, 0 | 38 slew at SS, 0, 0 | met |
| router and drc markers | 0 | 0 | met |
| cell area, at most +3% | 8,057.8 um2 | 7,999.4 um2 (-0.7%) | met |
| logic equal (signoff equiv), legal placement | pass | pass | met |
| tool run time, aim 20 minutes | | 43 minutes with 12 threads | missed |

The tool kept 104 of the 120 groups that passed acceptance: 76 gates merged away and 39 moved,
all on clk_ctl. The confirmation undid the request FIFO merges (clk_host) and the phy read-data
merge (clk_phy), which hold most of the rest of the clock-power pool (15.3% on the baseline), on
the skew rises they caused. Its third tree raised the clk_ctl spread from 161.6 to 206.8 ps on
registers that no edit touched, which it keeps as the tree builder's response, and the routed block
carries it (214.1 ps).

| Part | State |
|---|---|
| cgopt: model, latency fit and calibration, timing with the derate, decisions, placement, acceptance in every mode, confirmation against a trial tree, verification, change list, replay, report | built; 259 unit tests pass in the CI run of dd0f0c5, 3 listed misses |
| memctl: RTL, bench, constraints, flow, ordering models | built; start of d031b5b; 17 of 17 bench runs pass; baseline and tool block routed clean |
| user guide (doc/user_guide.rst) | followed from a clean checkout on the reduced start and tool of b868483 (3 threads), every figure from that pass |
| eccdp on IHP SG13G2, netlist drop of memctl | not started |

## Known issues

- **Slew at the slow corner.** signoff's electrical check fails on both
  routed blocks at SS, none at TT or FF (runs/memctl-baseline.md,
  runs/memctl-cgopt.md): 114 pins over the 320 ps limit on
  the baseline and 38 on the tool's block. Most lie on the test-enable
  tree that repair_design builds at placement from estimated wires (100 SE
  pins on the baseline, 28 on the tool's block, up to 400 ps, and six and
  two pins of the tree's buffers), the rest on the GCLK outputs of the
  eight SRAM gates (ICGx1, up to 427 ps). The flow
  repairs neither against the routed load. A probe at global route cleared
  the tree with repair_design once test_mode was released (180 violators
  to 8, the GCLK nets left). A fix changes the flow and needs a new
  baseline (two hours).
- **Routing cure costs area.** The start routes clean (zero violations in
  seven passes, runs/memctl-baseline.md) only since synthesis leaves out the pin-dense AND-OR, AND3,
  AND4, OR3 and AO21 masters, which costs about 5% of cell area and slowed
  the logic enough that clk_ctl went from 2,660 to 2,720 ps. The 60%
  placement of the same netlist left only 4.5% on clk_host and was not
  routed (runs/memctl-start.md).
- **Bench depth.** The bench is smoke-level for a test block: signoff's
  coverage and mutants checks were not run, and test mode is not simulated.
  The eight directed tests that doc/memctl_model.rst draws from the
  models' planted-fault counterexamples are not yet in the bench.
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
- **Clock power and clk_ctl skew on the full block.** The tool's routed
  block (runs/memctl-cgopt.md) saves 7.2% of clock-network power (bar 10%)
  and widens the
  clk_ctl spread from 163.6 to 214.1 ps at the slow corner and from 85.0
  to 108.8 ps at the fast corner. Acceptance has no skew term, so merges
  that move their registers against the rest of a clock are seen only on
  a confirmation tree and undone there, which removes most of the pool
  (the request FIFO and phy read-data merges). The merges that stand make
  the stock builder rebalance clk_ctl, and the rise lies on registers that
  no edit touched, so the confirmation keeps it as the builder's response
  (design review S9). Moving one register or gate by one site left every
  skew unchanged, so the rise is not noise. Earlier runs missed these bars
  too: on the start of 5f67d37 without confirmation (-17.4% power, with
  clk_phy skew and other endpoints missed), and with the earlier
  confirmation rules on the starts of e7749ae and d031b5b, where every
  group was undone (on d031b5b twice, the second time by the fixed-gate
  enables of design review S11).
- **Run after a replay.** The reference says that a run after a replay
  treats the replayed gates as decisions taken; no code carries that state,
  so a run after a replay redoes the groups that the confirmation undid and
  spends a tree undoing them again (one tree of 62 s on the reduced start
  in the user guide's pass of b868483). replay.txt's timing table prints no
  start figures.
- **Tool run time** is 43 minutes on the full block with 12 threads (aim
  20 minutes, runs/memctl-cgopt.md): the edits take 5 minutes and the
  confirmation 36, of which the three trees of the edited block take 8, 11
  and 14 minutes. Each builds the tree and runs the flow's post-tree
  repair (4 to 10 minutes together), then times both modes side by side
  (about 4 minutes). The log's
  "child" figure for a tree adds the three children's times.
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
  carry synthesized names, so after a resynthesis the replay of an edit on
  such a gate is skipped with precondition_enable.
- **A renamed object in the constraints** stops the model build with an
  error that names it, rather than being reported as a violation.
- **Judge in CI.** The judge's sessions on a routed small case take an
  8-minute ORFS run and are not in CI; the comparison tests are.
- **Stock flow.** With two corners in one session the flow gives a divided
  clock the slow corner's latency at the fast corner; the memctl constraints
  work around it (doc/memctl.rst), and the same flow serves baseline and
  tool run.
- **Temporary folders.** The tool leaves each trial and confirmation
  tree's folder under TMPDIR (scripts, logs and results, a few MB each;
  the databases are deleted), and CI leaves about a hundred.
- **Not started.** The ECC datapath on IHP SG13G2 and the memctl netlist
  drop.
