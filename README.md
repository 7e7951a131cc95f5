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
make model                  # ordering models of memctl (rumur), outside CI
```

Every stage keeps its database under build/ and is redone only when the
content of its inputs changes (flow/stage.sh).

## Status

Figures come from the full-size runs recorded in runs/, made at commit e08043f
(the frozen memctl and the tool as of that commit). Later commits changed the
tool (a larger fanout cap for merges) without a full-size run.

| Bar (memctl, after routing and extraction, judged against the baseline) | State |
|---|---|
| no enable setup violation at either corner | open: the routed runs were not judged yet; at the clock-tree stage no enable fails in either block |
| clock-network power at least 10% below the baseline | open: -12.7% at the clock-tree stage (placement parasitics, uniform activity, slow corner); the tool predicts -7.85% for the merge groups, and -12.68% with the current fanout cap (dry run, not routed) |
| other endpoints, skew, slew, capacitance, DRC no worse; area +3% at most | open: not judged yet |
| logic equal to the synthesized netlist | open: not judged yet |
| tool run time, aim 20 minutes | not met: 26 minutes on a machine shared with two flows |
| start worst setup slack 5 to 10% of the period | not met: +0.7% (three periods tried) |

The start and the tool's report are in runs/memctl-start.md and runs/memctl-cgopt.md, the choice of
period in runs/memctl-period.md. The routed baseline and tool run are `make all` away: their
judge, comparison and clock-power pool are the next step.

| Part | State |
|---|---|
| cgopt: model, latency fit, timing, decisions, placement, acceptance, verification, change list, replay, report | built; 159 unit tests pass |
| memctl: RTL, bench, constraints, flow, ordering models | built and frozen at e08043f; 3 of 16 signoff bench items fail on reset cases (below) |
| eccdp on IHP SG13G2, netlist drop of memctl | not started |

## Known issues

- **Start slack.** The plan asked for a start whose worst setup slack is 5 to
  10% of the period. The frozen start's worst path (+17.1 ps) is a
  host-to-controller crossing bounded by a max_delay of one host period
  (1.7% of that bound). The controller clock's own worst path has +144.8 ps
  (6.0% of 2,400 ps) and the host clock's +152.0 ps (15.2%). The three
  placements at 2,000, 2,200 and 2,400 ps changed the controller period,
  which does not bound the crossing (runs/memctl-period.md). A start inside
  the window needs room on the crossing, a change of the frozen constraints
  or RTL and so a new start and baseline.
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
- **Tool run time.** 26 minutes on memctl (model 40 s, trial tree 102 s,
  timing 79 s, edits 21 min, verification 88 s), against an aim of 20
  minutes, with the baseline's flow and the CI tests running beside it. Each
  of the 135 edited groups took 9.2 s there; the first groups of an earlier
  run of the same start, with one flow beside it, took 3.7 s each. Not
  measured on an idle machine.
- **Acceptance per mode.** Groups are accepted in the functional mode; test
  mode is timed once at verification, and a failure there undoes the whole
  run rather than the one group.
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
