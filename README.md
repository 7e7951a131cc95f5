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

The figures come from the frozen memctl start of commit 5f67d37, the tool's run on it with the
tool of 52bb788 (unchanged in what it decides since; runs/memctl-5f67d37-cgopt.md), both blocks routed
with the flow settings of a0643d0 and judged with the judge of 12cdd98. Routing stops after the
router's second pass in both blocks (known issues), so the layout is not clean.

| Bar (memctl, after routing and extraction, judged against the baseline) | State |
|---|---|
| no enable setup violation at either corner | missed: 58 enables fail at the slow corner (worst -106.9 ps), against the baseline's 74 (-123.8 ps); none at the fast corner |
| clock-network power at least 10% below the baseline | met: 1.188 against 1.439 mW, -17.4% (typical corner, workload activity) |
| other endpoints no worse (min(WNS, 0), TNS, failing count, each mode and corner) | missed in func at the slow corner: WNS -47.8 against -22.7 ps, 31 against 16 endpoints; met in the other three scenes and for hold |
| skew per domain no worse | missed on clk_phy (57.7 against 34.2 ps, slow); met on clk_ctl and clk_host |
| slew, capacitance, fanout no worse | met (slew 404 against 511) |
| DRC no worse | missed: 2,143 against 2,032 router markers, 79 against 58 drc markers in a 45-window sample; neither block is clean |
| area +3% at most | met: -1.2% |
| logic equal to the synthesized netlist | met (signoff equiv, both blocks) |
| tool run time, aim 20 minutes | met, not on an idle machine: 807 s beside the baseline's clock tree and global route |
| start worst setup slack 5 to 10% of the period | met: +64.2 ps on clk_host (7.1% of 900 ps); clk_ctl's worst is +159.7 ps (6.3% of 2,520 ps) |

Both blocks fail enable pins for the same reason: the judge times with the specification's 5%
derate, and the block's SDC, from which the flow repairs and the tool predicts, has none; the
worst baseline enable has about +15 ps without it (runs/memctl-5f67d37-baseline.md). The clock-power pool
of the baseline puts 15.5% of its clock power in reach of the tool's levers, 117 gates in 87 legal
merge groups.

The start, the baseline with its pool and the tool's run are in runs/memctl-5f67d37-start.md,
runs/memctl-5f67d37-baseline.md and runs/memctl-5f67d37-cgopt.md, the choice of period in runs/memctl-5f67d37-period.md.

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
- **Detailed routing of memctl** stops after the router's second pass
  (`DETAILED_ROUTE_END_ITERATION = 1` in the block's flow settings), because
  a pass takes 50 to 90 minutes with 7 threads and no try converged; on the
  earlier start the third pass left nine tenths of the second's markers. Both
  blocks keep about 2,200 router markers (more than half of them end-of-line
  rules on M2), and signoff's routing and drc checks fail in both. On the
  reduced configuration, nearly half the first pass's markers lie in the
  eighth of the placed area with the most pins (24 to 30 a square micron,
  AND-OR cells), a fifth in the channel between the SRAM rows
  (runs/memctl-5f67d37-baseline.md). The placement's target density does not see
  pin density; what would cure it changes the start.
- **No derate in the block's SDC.** The judge applies the specification's
  5% derate; the SDC, which the flow's repair and the tool read, has none.
  Enable paths that both time as passing fail by up to 124 ps in the
  judge, in both blocks. Putting the derate in the SDC changes the start.
- **test_mode unbuffered.** The test-mode input drives 502 pins (every
  gate's SE) with no buffer, since the flow's buffer_ports and repair leave
  an input under case analysis alone: 460 fF against 92 fF allowed, a 5.7 ns
  transition at the SE pins and test-mode setup misses of up to 2.4 ns, in
  both blocks. The tool's block has fewer gates on the net, so its fewer
  slew violations (404 against 511) owe nothing to the tool's timing.
- **Supply pins of two RTL cells.** u_clocks.u_half_buf and
  u_clocks.u_phy_mux_select (dont_touch) have their supply pins on no net,
  so signoff's grid check fails and its ir check cannot run, in both blocks.
- **Functional setup and clk_phy skew in the tool's block.** Its slow-corner
  functional WNS is 25 ps worse than the baseline's on the same endpoints:
  the ungated capturing register's clock comes 29.5 ps earlier from the tree
  built on fewer gates, while the tool's acceptance timed those paths
  without derate and with predicted latencies. clk_phy skew is 23 ps higher
  after the four phy read-data gates were merged into one; not read further.
- **signoff drc on a sample.** signoff's drc check runs the deck on 45 of
  the die's 225 windows (the same in both blocks). The judge's own signoff
  runs on the full blocks had no GDS, since the finish step wrote none until
  12cdd98; drc was run on its own afterwards.
- **Utilization** is 60% (cells and SRAMs over the core), five points under
  the "about 65%" of the specification, because the block at 65% did not
  route (runs/memctl-5f67d37-start.md).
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
  the tree's repair (runs/memctl-5f67d37-cgopt.md). The tool does not edit fixed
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
