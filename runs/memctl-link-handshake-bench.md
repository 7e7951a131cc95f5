# memctl bench: host link handshake at a slow controller clock

Runs of blocks/memctl/tb/run.sh with the two reset runs that run clk_ctl at five
host periods (doc/memctl.rst, Verification, Runs), on the RTL of 49a8abf, which
these runs leave unchanged. Verilator 5.046, host period 0.95 ns, controller
period 2.72 ns for the runs that carry +ctl_period_ns.

## Clean RTL

```sh
CORES=5 blocks/memctl/tb/run.sh
BUILD=build/memctl-tb-r2 CORES=5 FILES=blocks/memctl/rtl/files_r2.f blocks/memctl/tb/run.sh
```

| revision | runs | result | run time of the runs | build and runs |
| --- | --- | --- | --- | --- |
| 1 | 19 | all pass | 40 s | 65 s |
| 2 | 19 | all pass | 45 s | 71 s |

signoff's bench check on the same RTL, which builds the bench itself and runs the
19 plusargs sets of blocks/memctl/design.json and design_r2.json:

```sh
signoff run signoff/memctl.toml -D run=base -D config=full --only bench --out build/signoff-bench/r1
signoff run signoff/memctl_drop.toml -D run=base -D config=drop --only bench --out build/signoff-bench/r2
```

Each gave `PASS bench 23 of 23 items passed, 33 s`.

The two new runs give FIGURE cycles 52,763 (reset_host seed 2) and 51,183
(reset_ctl seed 1) on both revisions, and take 2.6 and 3.7 s each.

## Planted fault: far_stage never loaded

A copy of blocks/ in which line 20 of memctl_link_sync.sv, `far_stage <= far_meta;`,
is replaced by an empty statement. Each end of the host link then never samples
the other end, and Verilator, which starts every variable at zero without
+verilator+rand+reset, keeps far_stage at 0, so each end takes the other's answer
as given and is released two edges of its own clock after its request has gone.
run.sh on the copy, for each revision as above:

| revision | runs failed | first failures |
| --- | --- | --- |
| 1 | the two new runs; the first 17 pass | reset_host seed 2: a write response on ID 3 with no request outstanding, then a read response for a write; reset_ctl seed 1: request FIFO entry read 0.808 ns after its write (9.5 ns required), then a read response for a write |
| 2 | the same two | the same, and a write count of 32 where 1 was expected |

With +verbose, reset_host seed 2 on the copy shows a rst_host_n pulse of one host
cycle at 11,744.85 ns. The host port accepts requests from 11,748 ns and at
11,753.9 ns delivers responses that repeat old entries of the response FIFO: the
host end was released and restarted its pointers before the controller end
asserted.

Before the two runs were chosen, the reset tests were swept on the copy and on
the clean RTL of revision 1 with a bench built without the request-FIFO and edge
checks (FILES naming a copy of the file list):

| clk_ctl / clk_host | tests | seeds | copy fails | clean fails |
| --- | --- | --- | --- | --- |
| 0.15, 0.2, 0.25, 0.3, 0.35, 0.4, 0.45, 0.5 | reset_host, reset_ctl, first_cycle | 1 to 3 | 0 of 72 | 0 of 72 |
| 3, 4, 5, 6 | reset_host, reset_ctl | 1, 2 | 9 of 16 | 0 of 16 |
| 5 | reset_host, reset_ctl, first_cycle | 3 to 6 | 4 of 12 (reset_host 3, 4, 6; reset_ctl 3) | 0 of 12 |

The sweep on revision 2 at ratio 5, reset_host and reset_ctl, seeds 1 and 2,
failed all 4 runs on the copy and none on the clean RTL. Every run of the
existing list, whose largest ratio is 2.3, passes on the copy: there the
controller end asserts before a short reset has ended at the host end, so the
host end is held by ctl_link_n whether or not it waits for the answer.

The sweeps were loops of the bench binary over
`+test=T +seed=S +ctl_ratio=R +period_ns=0.95`, each run's verdict read from its
BENCH PASS or BENCH FAIL line.

## Random register starts

On the clean RTL of 49a8abf, the workload run with `+verilator+rand+reset+2`
stops at 2 ns on the assertion command_release_at_phy_fall of memctl_phy_port
for Verilator seeds 1, 2, 5 and 6, and passes for seeds 3, 4 and 7. With
`+verilator+rand+reset+1` (all ones) it stops there too. The assertion is not
held off before the first reset.
