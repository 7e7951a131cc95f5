# cgopt

cgopt is a Tcl package for OpenROAD that works on a placed block before the
clock tree is built. It clones, merges and moves integrated clock gates and
changes which registers each gate drives, so that every gate enable meets setup
once the stock tree is built, and the clock network uses less power than the
stock flow's result. The stock flow (ORFS) continues from the edited database
with its own settings.

It is proved on test blocks written here and taken through ORFS. The first is
memctl, a DDR-style memory controller of about 45,000 cells with 12 SRAMs on
ASAP7 (doc/memctl.rst).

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
make all BLOCK=memctl       # start, baseline, tool run, judge and comparison
make pool BLOCK=memctl      # the baseline's judge and its clock-power pool alone
make model                  # ordering models of memctl (rumur), outside CI
```

Every stage keeps its database under build/ and is redone only when the
content of its inputs changes (flow/stage.sh).

## Status

The figures come from the memctl start of commit d031b5b (runs/memctl-start.md) and its baseline
(runs/memctl-baseline.md). The start is synthesized without the pin-dense AND-OR, AND3, AND4, OR3
and AO21 masters, placed at 65% utilization, with periods of 2,720 ps (clk_ctl) and 950 ps
(clk_host). Its worst setup slack at the slow corner, with the derate, is +146.9 ps on clk_ctl
(5.4%) and +74.1 ps on clk_host (7.8%), and an early sign-off run on it passes its sdc,
exceptions, constrained and tap checks. The bench passes all 17 runs at these periods. CI
(`.ci/run` from a fresh clone) passed at 2b84c0d: 5 passed, 0 failed; the commits after it change
documents and run records only.

The baseline routed to zero router violations in seven passes (1 h 26 min), and signoff passes
its routing, grid, ir, sdc, slack (setup and hold in both modes at both corners), clocks,
constrained, exceptions, power, equiv and drc checks on it. Its electrical check fails on 114
slew pins at the slow corner (the test-enable tree and the SRAM gates' outputs). No enable fails
on the baseline (worst +68.9 ps, a write-data SRAM gate). Clock-network power is 1.300 mW at the
typical corner, and the pool of merges and regrouping on it is 15.3%.

The tool of d031b5b ran on this start in 53 minutes (runs/memctl-cgopt.md). 120 groups passed
acceptance in both modes, and the two confirmation trees undid all of them on rises of the
clocks' arrival spread, so the tool's block is the start and no clock power is saved.

| Bar (memctl, after routing and extraction, judged against the baseline) | State on the start of d031b5b |
|---|---|
| no enable setup violation at either corner | met by the baseline; the tool's block is the start |
| clock-network power at least 10% below the baseline | not met: the confirmation undid every edit (pool 15.3%) |
| other endpoints, skew, slew, capacitance, DRC no worse; area +3% at most | not measured: the tool's block (the start after every undo) was in its router's seventh pass, 4 violations left, when the session's runs ended |
| logic equal to the synthesized netlist | baseline: equiv passes |
| tool run time, aim 20 minutes | missed: 53 minutes, 41 of them in the confirmation trees |
| start worst setup slack 5 to 10% of the period | met: 5.4% (clk_ctl) and 7.8% (clk_host) |

| Part | State |
|---|---|
| cgopt: model, latency fit and calibration, timing with the derate, decisions, placement, acceptance in every mode, confirmation against a trial tree, verification, change list, replay, report | built; 247 unit tests pass in CI, 3 listed misses |
| memctl: RTL, bench, constraints, flow, ordering models | built; start of d031b5b; 17 of 17 bench runs pass; baseline routed clean |
| user guide (doc/user_guide.rst) | followed on the reduced start of 2b84c0d, with confirmation |
| eccdp on IHP SG13G2, netlist drop of memctl | not started |

## Known issues

- **Slew at the slow corner on the baseline.** signoff's electrical check
  fails on 114 pins over the 320 ps limit at SS, none at TT or FF: 105 on
  the test-enable tree that repair_design builds at placement from
  estimated wires (SE pins up to 400 ps), and the GCLK outputs of nine SRAM
  gates (ICGx1, up to 427 ps). The flow repairs neither against the routed
  load. A probe at global route cleared the tree with repair_design once
  test_mode was released (180 violators to 8, the GCLK nets left). A fix
  changes the flow and needs a new baseline (two hours).
- **Routing cure costs area.** The start routes clean (zero violations in
  seven passes) only since synthesis leaves out the pin-dense AND-OR, AND3,
  AND4, OR3 and AO21 masters, which costs about 5% of cell area and slowed
  the logic enough that clk_ctl went from 2,660 to 2,720 ps. The 60%
  placement of the same netlist left only 4.5% on clk_host and was not
  routed.
- **Bench depth.** The bench is smoke-level for a test block: signoff's
  coverage and mutants checks were not run, and test mode is not simulated.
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
- **Confirmation keeps the start on the full block.** On the starts of
  e7749ae and d031b5b every edited group was undone. On d031b5b the first
  tree widened the middle 98% of clk_ctl arrivals from 90.2 to 136.1 ps,
  and the second, with 13 groups undone, raised the whole clk_ctl spread
  to 206.8 ps on registers that no edit touched, which blamed the rest.
  Acceptance has no skew term, and the blame rules cannot tell the tree
  builder's own variation from an edit's (design review S8, C5). On the
  reduced block the confirmation keeps most groups (-7.4% clock power after
  the stock tree in the user guide's example).
- **Run after a replay.** The reference says that a run after a replay
  treats the replayed gates as decisions taken; no code carries that state,
  so a run after a replay redoes the groups that the confirmation undid and
  spends two trees undoing them again. replay.txt's timing table prints no
  start figures.
- **Tool run time** is 53 minutes on the full block with 4 threads beside
  other runs (aim 20 minutes): the edits take 9 minutes and the
  confirmation trees 41, each running the flow's post-tree repair.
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
