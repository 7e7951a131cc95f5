# memctl: hold into the phy domain in test mode

Until 8477ca6 memctl.sdc held every path from clk_ctl to clk_phy to a hold check one controller cycle
late, in both modes. The reason, that the scheduler's output registers never change at a phy clock rise,
holds in functional mode only: test mode clocks the phy registers from clk_ctl, so every edge is a rise,
and the gates that test mode opens load the output registers at every edge. The multicycle now applies in
functional mode only, from the scheduler's output registers and u_phy_port.command_reset_n, whose release
at a phy clock fall is asserted in the bench (doc/memctl.rst, Clocks and modes). Test mode keeps the
same-edge check on every path into the phy domain.

## Figures on the routed baseline of 2be6345

signoff's slack check on the revision 1 baseline (build/memctl-full/signoff-base) passes in functional
mode and fails in test mode only:

    fail removal/test/SS: -0.77654 ns (at least 0), u_phy_port.command_reset_n$_DFF_P_/Q to u_phy_port.phy_cmd[2]$_DFF_PN0_/RESETN; 3 of 583 endpoints miss, by 2.313 ns in all
    fail hold/test/SS: -0.78536 ns (at least 0), phy_rdata[59] to u_phy_port.g_rdata[1].u_rdata.q[27]$_DFF_P_/D; 322 of 9395 endpoints miss, by 235.6 ns in all
    fail hold/test/TT: -0.54529 ns (at least 0), u_scheduler.out_cmd[2]$_DFFE_PP_/Q to u_phy_port.phy_cmd[2]$_DFF_PN0_/D; 322 of 9395 endpoints miss, by 161.6 ns in all
    fail hold/test/FF: -0.41475 ns (at least 0), u_scheduler.out_cmd[2]$_DFFE_PP_/Q to u_phy_port.phy_cmd[2]$_DFF_PN0_/D; 322 of 9395 endpoints miss, by 118.6 ns in all

The failing endpoints are the phy port's registers: the scheduler's outputs, the read data inputs that
test mode times against clk_ctl, and the clear of phy_cmd. Functional-mode hold passes at every corner
(worst +11.2 ps fast, +30.1 ps slow in the judge), with the phy reset's own same-edge paths repaired by
the flow.

## Cause

The stock tree builder balances clk_ctl in functional mode, where the phy registers hang behind the
divider. In test mode they are clocked through the mux input u_clocks.u_phy_mux/A1, which the builder
reaches from a leaf buffer of clk_ctl through 17 delay buffers. At the typical corner the test-mode clock
arrives at phy_cmd at 0.871 ns and at the scheduler's output registers at 0.286 ns:

    0.2509 ^ clkbuf_leaf_40_clk_ctl/Y (BUFx8_ASAP7_75t_R)
    0.2777 ^ delaybuf_5_clk_ctl/Y (BUFx8_ASAP7_75t_R)
    ...
    0.6281 ^ delaybuf_21_clk_ctl/Y (BUFx8_ASAP7_75t_R)
    0.6584 ^ u_clocks.u_phy_mux/Y (AO22x1_ASAP7_75t_R)
    0.8705 ^ u_phy_port.phy_cmd[2]$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)

## First attempt: hold repair on the functional tree

flow/trials/test_mode_hold.tcl at c48ba54 read the tree stage's database with the test-mode constraints and
ran the stock hold repair (repair_timing -hold, the flow's 10 ps margin). On the reduced start of cd44708
(before the RTL mend) with the constraints of 8477ca6, the built tree had 325 endpoints with test-mode hold
violations, worst -762 ps and -231.9 ns in all at placement parasitics. The repair inserted 2,862 buffers
(+8.4% of the design area) and stopped at the buffer limit with -582 ps left:

    [INFO RSZ-0046] Found 325 endpoints with hold violations.
        final |       0 |    2862 |            0 |    +8.4% | -582.142 | -152155.078 | u_phy_port.u_address.q[19]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

## Second attempt: the mux's test-mode input off the tree

The delay buffers serve no purpose in functional mode, where the mux selects the divided clock. The flow
now takes u_clocks.u_phy_mux/A1 off clk_ctl before the tree is built (blocks/memctl/flow/finish/pre_cts.tcl)
and joins it to the clock port's net after it (post_cts.tcl), so in test mode the phy tree starts at the
root. The tool's trial trees take the same step, since they source the flow's PRE_CTS_TCL. On the reduced
start, before any repair after the tree:

| Reduced start, placement parasitics | A1 on the tree (stock) | A1 off the tree |
|---|---|---|
| delay buffers of the tree | 59 | 46 |
| test-mode hold, worst / total | -762.2 ps / -236.0 ns | -101.8 ps / -17.1 ns |
| functional hold, worst / total | -40.3 ps / -4.1 ns | -31.6 ps / -1.6 ns |
| worst setup | +107.1 ps | +107.7 ps |

The rest is left to a hold repair against the test-mode constraints on the built tree, after the flow's own
repair, which the flow now runs as a step of its own (blocks/memctl/flow/finish/test_mode_hold.tcl, called
by flow/flow.sh for a block that has it). At full size it found:

| Tree stage, placement parasitics | memctl revision 1 | memctl revision 2 |
|---|---|---|
| test-mode hold before the repair | -156.3 ps, 521 endpoints | -164.3 ps |
| hold buffers inserted | 2,234 (+1.3% area) | 2,350 |
| test-mode hold after the repair | +10.0 ps | +10.0 ps |

The first full-size run stopped in detailed placement after the repair (DPL-0036, 20 cells of the phy
write-data slice beside the port buffers), so the step places with a reach of 100 by 40 um, as revision 2's
flow already does after placement.

## Routed again on ba979d8

Both memctl baselines were laid out again from their starts of 2be6345 with the flow of ba979d8
(runs/reset-mend-baselines.md). signoff's slack check then passes in both modes at every corner:

| Routed baseline, signoff | revision 1, flow of 2be6345 | revision 1, flow of ba979d8 | revision 2, flow of 2be6345 | revision 2, flow of ba979d8 |
|---|---|---|---|---|
| slack | hold 322 and removal 3 endpoints fail in test mode, worst -0.785 ns | 48 of 48 items pass | hold 318 and removal 3 fail in test mode, worst -0.919 ns | 48 of 48 items pass |
| test-mode hold, worst slow / fast (judge) | -785 / -422 ps | +23.2 / +11.4 ps | -919 / -481 ps | +32.2 / +11.7 ps |
| cell area | 8,075.3 um2 | 8,243.4 um2 (+2.1%) | 8,256.2 um2 | 8,422.0 um2 (+2.0%) |
| clock-network power, typical | 1.216 mW | 1.230 mW | 1.252 mW | 1.260 mW |

The hold buffers cost 2.1% and 2.0% of cell area. Test-mode hold into the phy domain is met on both
revisions. Clock power rose by 1.2% and 0.6% with the new trees, although each has fewer delay buffers on
the mux input; the cause was not read.

