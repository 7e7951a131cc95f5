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

The start's figures come from the frozen memctl at commit e08043f. The tool's
figures come from its runs on that start at commits 652584a and ccb3fa9, the
second being the tool as committed now (runs/memctl-cgopt.md). Neither the
baseline nor a tool run has been routed to the end, so no bar has been judged.

| Bar (memctl, after routing and extraction, judged against the baseline) | State |
|---|---|
| no enable setup violation at either corner | open: not judged; at the clock-tree stage no enable fails in either block (tool's worst +14.2 ps, baseline's +4.7 ps, slow corner) |
| clock-network power at least 10% below the baseline | open: not judged; -18.1% at the clock-tree stage (placement parasitics, uniform activity, slow corner); the tool predicts -12.54% for its merge groups |
| other endpoints, skew, slew, capacitance, DRC no worse; area +3% at most | open: not judged |
| logic equal to the synthesized netlist | open: not judged |
| tool run time, aim 20 minutes | met narrowly and not on an idle machine: 1,189 s (19.8 minutes) beside the baseline's detailed routing and a CI run |
| start worst setup slack 5 to 10% of the period | met: +64.2 ps on clk_host (7.1% of 900 ps); clk_ctl's worst is +159.7 ps (6.3% of 2,520 ps) |

The start, the baseline and the tool's runs are in runs/memctl-start.md,
runs/memctl-baseline.md and runs/memctl-cgopt.md, the choice of period in
runs/memctl-period.md. The routed baseline and tool run, their judge,
comparison and clock-power pool are `make all` and `make pool` away, but
detailed routing of this start has not finished yet (known issues).

| Part | State |
|---|---|
| cgopt: model, latency fit, timing, decisions, placement, acceptance, verification, change list, replay, report | built; 163 unit tests pass |
| memctl: RTL, bench, constraints, flow, ordering models | built; frozen at 5f67d37 after the start of e08043f did not route; 3 of 12 bench runs fail on phy-reset cases (below) |
| eccdp on IHP SG13G2, netlist drop of memctl | not started |

## Known issues

- **memctl reset cases.** signoff's bench passes 13 of 16 items. Two
  reset_phy runs and one first_cycle run fail: after a phy reset the address
  outputs change without a command, and a read in flight at a phy reset can
  complete with another address's data. A host reset can still let a
  response owed to a request accepted before it through (seen at other
  clock ratios). The workload run, which gives the power activity, passes.
- **Bench depth.** The bench is smoke-level for a test block: signoff's
  coverage and mutants checks were not run.
- **Reduced configuration** is about 9,100 cells rather than a few thousand:
  the 128-bit data paths and 16 banks of state are kept.
- **Detailed routing of memctl.** The baseline's detailed route ran for
  4 h 47 min with 8 threads and had not converged. Its first three passes
  left 23,815, 4,908 and 4,356 markers, two thirds of the last on M2
  (end-of-line keep-out), and 2,225 were left when it was stopped in the
  fourth. The global route had no overflow (runs/memctl-baseline.md). The
  cause is not found yet. The open candidates are the 65% utilization with a
  placement density of 0.72, and SRAMs placed 4 um apart with pin edges
  facing each other across a channel. The tool's block was routed beside it
  and stopped, so no bar has been judged.
- **Tool run time** is 19.8 minutes on memctl at ccb3fa9, with the
  baseline's router on 8 of the 15 cores beside it; not measured on an idle
  machine. Most of the edit phase (952 s) is about three full timer passes
  for each group with edits.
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
