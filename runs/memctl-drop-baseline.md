# memctl revision 2: the baselines, routed and judged

Each baseline is an unedited copy of the revision 2 start taken through the committed flow (the
stock tree with its repair, global routing with repair and the test-enable tree repaired again,
detailed routing, fill, the final report and the GDS), then judged by `make judge-base` with the
drop's settings (signoff/memctl_drop.toml, blocks/memctl/flow/judge_drop.cfg).

## Host period 951 ps (8b8841b)

Made by the release run of runs/release-2.0.md with 7 threads, beside the tool run's route.

| Stage | Time | Result |
|---|---|---|
| clock tree and post-tree repair | 2 min 56 s | |
| global route with repair | 6 min 41 s | |
| detailed route | 1 h 29 min 38 s | 9,207, 793, 384, 4 and 0 violations after its five passes |
| baseline stage in all | 1 h 42 min 22 s | |
| judge | 14 min 12 s | |
| clock-power pool | 96 s | |

| Figure | func slow | func fast |
|---|---|---|
| setup WNS / failing (ps) | +55.2 / 0 | +377.6 / 0 |
| hold WNS / failing (ps) | +39.1 / 0 | +9.0 / 0 |
| enable setup WNS (ps), failing of 513 | +22.5, 0 | +466.8, 0 |
| enable hold WNS (ps) | +136.0 | +54.2 |
| skew clk_ctl / clk_host / clk_phy (ps) | 96.7 / 23.5 / 43.4 | 48.3 / 10.3 / 21.2 |
| slew / capacitance / fanout violations | 0 / 0 / 0 | 0 / 0 / 0 |

Test mode gave the same figures. Cell area is 8,264.5 um2 (52,580 cells), total power 10.30 mW and
clock-network power 1.237 mW at the typical corner (buffers 0.885, wire 0.186, gates 0.083, register
clock-pin load 0.083). The pool (build/memctl-drop/pool/pool.txt) puts 59.2% of it in the
full-rate tree and 24.2% in the gates.

signoff's timing, layout and equiv groups passed but for the sdc check, whose clk_host period of
0.951 ns is above the block's limit of 0.95 ns. This failure decided the change of the host period
to 949 ps (runs/memctl-drop-start.md). The clocks check, which fails on revision 1's baseline,
passed here. `signoff run --only drc` (own --out) passed on 45 of the die's 225 windows, with
19,237 markers in 17 rules that stock blocks break too, which signoff does not judge.

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       22 of 22 items passed
    FAIL  sdc          21 of 23 items passed
            fail period/func: clk_host: 0.951 ns (at most 0.95, [[timing.clock]] period_ns)
    SIGNOFF FAIL memctl-drop (not signed off): 14 passed; failed: sdc; not applicable: antenna

## Host period 949 ps (5e26259)

Made by the run of 5e26259 (runs/release-2.0.md) with 7 threads, beside the tool block's route.
Detailed routing took 1 h 56 min 8 s and ended clean, with 9,055, 890, 434, 7, 3, 3 and 0
violations after its seven passes. The baseline stage took 7,874 s and its judge 705 s.

| Figure | func slow | func fast |
|---|---|---|
| setup WNS / failing (ps) | +89.1 / 0 | +408.8 / 0 |
| hold WNS / failing (ps) | +23.2 / 0 | +9.4 / 0 |
| enable setup WNS (ps), failing of 513 | +17.1, 0 | +454.0, 0 |
| enable hold WNS (ps) | +162.8 | +73.1 |
| skew clk_ctl / clk_host / clk_phy (ps) | 109.5 / 28.9 / 45.1 | 54.8 / 18.2 / 22.2 |
| slew / capacitance / fanout violations | 0 / 0 / 0 | 0 / 0 / 0 |

Test mode gave the same figures. Cell area is 8,270.6 um2 (52,635 cells), total power 10.31 mW and
clock-network power 1.239 mW at the typical corner (buffers 0.894, wire 0.179, gates 0.083, register
clock-pin load 0.083). signoff's sdc check passes at 949 ps. Its clocks check fails on one register
clock pin at the typical corner, as revision 1's baseline fails on four:

    FAIL  clocks       20 of 22 items passed
            fail slew/func/TT: 68.234 ps (at most 60), u_scheduler.g_bank[9].u_bank.open$_DFFE_PN0P_/CLK; 1 of 8254 pins over
    SIGNOFF FAIL memctl-drop (not signed off): 14 passed; failed: clocks; not applicable: antenna

The pin belongs to an ungated register that the stock tree builder hung on a net of its second
level, clknet_2_1_0_clk_ctl_regs, which a BUFx12 drives to 11 sinks spread over 65 by 32 um (read
from 6_final.odb). That net's wire, not a gate of the block, sets the slew.

`signoff run --only drc` (own --out) passed on 45 of the die's 225 windows, with 19,486 markers in
16 rules that stock blocks break too, which signoff does not judge:

    PASS  drc          3 of 3 items passed, 381 s
