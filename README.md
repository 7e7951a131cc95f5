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

The start's figures come from the frozen memctl at commit 5f67d37, the tool's
from its run on that start with the tool of commit 52bb788, whose decisions
are unchanged since (runs/memctl-cgopt.md), and the tree-stage figures from
flow/cts_figures.tcl on both blocks with the flow settings of 11b5473.
Neither the baseline nor the tool's block has been routed to the end, so no
bar has been judged.

| Bar (memctl, after routing and extraction, judged against the baseline) | State |
|---|---|
| no enable setup violation at either corner | open: not judged; at the clock-tree stage no enable fails in either block (tool's worst +1.9 ps, baseline's +19.8 ps, both at a write-data SRAM's fixed gate, slow corner) |
| clock-network power at least 10% below the baseline | open: not judged; -18.7% at the clock-tree stage (1.22 against 1.50 mW, placement parasitics, uniform activity, slow corner); the tool predicts -15.31% for its merge groups |
| other endpoints, skew, slew, capacitance, DRC no worse; area +3% at most | open: not judged |
| logic equal to the synthesized netlist | open: not judged |
| tool run time, aim 20 minutes | met, not on an idle machine: 807 s (13.5 minutes) beside the baseline's clock tree and global route |
| start worst setup slack 5 to 10% of the period | met: +64.2 ps on clk_host (7.1% of 900 ps); clk_ctl's worst is +159.7 ps (6.3% of 2,520 ps) |

The start, the baseline and the tool's runs are in runs/memctl-start.md,
runs/memctl-baseline.md and runs/memctl-cgopt.md, the choice of period in
runs/memctl-period.md. The routed baseline and tool run, their judge,
comparison and clock-power pool are `make all` and `make pool` away, but
detailed routing of this block has not finished in any try (known issues).

| Part | State |
|---|---|
| cgopt: model, latency fit, timing, decisions, placement, acceptance, verification, change list, replay, report | built; 163 unit tests pass |
| memctl: RTL, bench, constraints, flow, ordering models | built; frozen at 5f67d37 after the start of e08043f did not route; 3 of 12 bench runs fail on phy-reset cases (below) |
| eccdp on IHP SG13G2, netlist drop of memctl | not started |

## Known issues

- **memctl reset cases.** signoff's bench passed 13 of 16 items at the
  earlier periods, and blocks/memctl/tb/run.sh at the frozen ones passes 9 of
  12 runs. Two reset_phy runs and one first_cycle run fail: after a phy reset
  the address outputs change without a command, and a read in flight at a phy reset can
  complete with another address's data. A host reset can still let a
  response owed to a request accepted before it through (seen at other
  clock ratios). The workload run, which gives the power activity, passes.
- **Bench depth.** The bench is smoke-level for a test block: signoff's
  coverage and mutants checks were not run.
- **Reduced configuration** is about 9,100 cells rather than a few thousand:
  the 128-bit data paths and 16 banks of state are kept.
- **Detailed routing of memctl.** No try has converged. On the frozen start
  (5f67d37) with global-route adjustments of 0.65 on M2 and 0.5 on M3, the
  baseline's first pass took 55 minutes with 8 threads and left 14,348
  markers, 9,320 of them on M2 (6,120 end-of-line keep-out), and its second
  took 86 minutes and left 2,165; the tool's block left 14,071 after its
  first pass. The earlier start (e08043f, rows 77% full after the
  tree) ran 4 h 47 min without converging. The reduced configuration at 46%
  utilization left 0.32 markers a cell after its first pass against 0.30
  for the full block, so the markers follow the cells' pin access rather
  than crowding, and their cause is still open (runs/memctl-baseline.md).
- **Utilization** is 60% (cells and SRAMs over the core), five points under
  the "about 65%" of the specification, because the block at 65% did not
  route (runs/memctl-start.md).
- **Sign-off's constraint checks.** An early sign-off run on the start
  (`signoff run --early`) fails its sdc check on three counts, in both
  modes: the SDC sets no 5% timing derate (the judge's own sessions apply it,
  but the flow's repair does not see it), the clock ports have no
  set_driving_cell, and the phy read-data inputs' -min of 1.26 ns is above
  the 0.09 ns that the port limits allow every input. Each changes the placed
  start when fixed. The exceptions, constrained and tap checks pass.
- **Fixed gates' predicted slack.** The latency fit leaves out the 14 fixed
  gates, and the report's enable slack for them can be far off: the gate of
  a write-data SRAM was predicted at +159.0 ps and stood at -94.5 ps before
  the tree's repair (runs/memctl-cgopt.md). The tool does not edit fixed
  gates, so no decision rested on it.
- **Acceptance per mode.** Groups are accepted in the functional mode; test
  mode is timed once at verification, and a failure there undoes the whole
  run rather than the one group.
- **Test mode fails setup at the start.** In test mode phy_clk runs at the
  controller rate, and the phy outputs, timed to the falling edge of the
  forwarded clock, fail at 173 endpoints by up to 247 ps (phy_cmd[1], slow
  corner, placement parasitics). The tool leaves them as they were, and the
  comparison with the baseline holds them to no worse.
- **Acceptance slack** is each pin's worst over the scenes with one corner's
  predicted latencies loaded, which is pessimistic for fast-corner setup and
  slow-corner hold.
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
