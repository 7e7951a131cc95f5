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

The figures come from the memctl start frozen at commit e7749ae (runs/memctl-start.md): derated
constraints, a buffered test enable, the reset fixes, periods of 2,660 and 950 ps, and synthesis
without the pin-dense AND-OR cells. The start's worst setup slack at the slow corner, with the
derate, is +215.0 ps on clk_ctl (8.1%) and +79.1 ps on clk_host (8.3%), and an early sign-off run
on it passes its sdc, exceptions, constrained and tap checks. The bench passes all 17 runs at the
frozen periods. CI (`.ci/run` from a fresh clone) passed at 8211d60: 5 passed, 0 failed.

The tool of 36e5246 ran on this start in 62 minutes. Its two confirmation trees (22 and 26 minutes)
found 10 and 22 failures, and every edited group was undone, so the tool's block is the start:
all 501 gates are reported as left. Baseline and tool block were routed (first pass of the
router) but both stopped in the flow's final report with PSM-0069 (check connectivity failed on
VDD), so neither was judged. The bars on this start are therefore not measured. The figures of the
superseded start (5f67d37), where the tool met the clock-power bar (-17.4%) and missed the enable,
setup, skew and DRC bars, are in runs/memctl-5f67d37-baseline.md and runs/memctl-5f67d37-cgopt.md.

| Bar (memctl, after routing and extraction, judged against the baseline) | State on the start of e7749ae |
|---|---|
| no enable setup violation at either corner | not measured (no judged run) |
| clock-network power at least 10% below the baseline | not met in this run: the confirmation undid every edit |
| other endpoints, skew, slew, capacitance, DRC no worse; area +3% at most | not measured |
| logic equal to the synthesized netlist | not measured |
| tool run time, aim 20 minutes | missed: 62 minutes, 42 of them in the confirmation trees |
| start worst setup slack 5 to 10% of the period | met: 8.1% (clk_ctl) and 8.3% (clk_host) |

| Part | State |
|---|---|
| cgopt: model, latency fit and calibration, timing with the derate, decisions, placement, acceptance in every mode, confirmation against a trial tree, verification, change list, replay, report | built; 246 unit tests pass in CI, 3 listed misses |
| memctl: RTL, bench, constraints, flow, ordering models | built; frozen at e7749ae; 17 of 17 bench runs pass |
| user guide (doc/user_guide.rst) | written and followed on the reduced configuration before the confirmation tree was added |
| eccdp on IHP SG13G2, netlist drop of memctl | not started |

## Known issues

- **Detailed routing of memctl does not converge.** The block's flow stops
  the router after its first pass (`DETAILED_ROUTE_END_ITERATION = 0` in
  blocks/memctl/flow/finish/finish.mk), so that baseline and tool run are
  routed and judged side by side in a few hours; a pass of the full block
  takes about an hour with 7 threads. The markers sit on AND-OR cells whose
  three to five inputs stand one poly pitch apart on short M1 bars
  (first pass of the reduced block). Three cures were tried: global-route layer
  adjustments on M2 and M3 (kept, markers after two passes 2,165 against
  4,908), cell padding (worse, 3,231 against 2,923 first-pass markers on the
  reduced block) and synthesis without the worst of those cells (kept in the
  frozen start, 2,667 against 2,923). A wider list that also leaves out
  OA211x2, AND3, AND4, AO21 and OR3 cells (5% more cell area) gave 2,057
  first-pass markers (54 minutes with 2 threads), and its run reported
  zero markers on the reduced block after four passes (that log was not
  read again here); it is not in the frozen start. Neither full block has been routed to zero markers.
- **Utilization** is 60% (cells and SRAMs over the core), under the "about
  65%" of the specification, because no start has yet routed clean at 60%
  and the block at 65% did not route (runs/memctl-5f67d37-start.md).
- **Bench depth.** The bench is smoke-level for a test block: signoff's
  coverage and mutants checks were not run, and test mode is not simulated.
- **Phy read-data budget** (90 ps of hold, a quarter controller period of
  clock-to-data after the falling edge of phy_clk) is an assumed device
  figure, as is the tester's quarter-period strobe in test mode.
- **Listed misses of the unit tests** (tests/unit/misses.tsv): a fixed
  gate's predicted CK latency is 13.7 ps off the stock tree's relative to a
  free gate (limit 10 ps); in the derate case the confirmation tree undoes
  the move that fixes the derated enable, and the enable still fails; the
  same case's prediction after the run is +83.2 ps where the stock tree
  gives -10.1 ps.
- **Confirmation keeps the start on the reduced block.** With the earlier
  constraints (no derate in the SDC) every edited group of the reduced
  memctl was undone by the first confirmation tree, on hold misses seen
  only with the derate and a clk_ctl skew rise from 68.1 to 92.1 ps
  (runs/memctl-reduced-confirm.md). A latency shift that the tree builder
  spreads over a whole clock still blames every group of that clock, and
  the start tree is built apart from the latency fit's (design review rows
  C5 and C10).
- **Run after a replay.** The reference says that a run after a replay
  treats the replayed gates as decisions taken; no code carries that state,
  and a second run on the tool's own output moved two gates and one
  register more (-0.01% predicted). replay.txt's timing table prints no
  start figures.
- **Tool run time** is 62 minutes on the full block with 7 threads beside
  other runs (aim 20 minutes): the edits take 14 minutes and each
  confirmation tree over 20.
- **Confirmation undoes every edit on the full block.** On the start of
  e7749ae the two confirmation trees found 10 and 22 failures, and every
  group was undone, so no clock power was saved. The failing endpoints were
  not read yet.
- **Final report of both full blocks** stops with PSM-0069 (check
  connectivity failed on VDD) after the first router pass, so neither block
  of e7749ae was judged. The cause was not read yet; the grid hook that
  connects the two dont_touch cells of u_clocks is new in this start.
- **signoff drc on a sample.** signoff's drc check runs the deck on 45 of
  the die's 225 windows.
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
- **Not started.** The ECC datapath on IHP SG13G2 and the memctl netlist
  drop.
