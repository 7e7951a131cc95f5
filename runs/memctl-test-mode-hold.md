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

## Repair tried

flow/trials/test_mode_hold.tcl reads the tree stage's database with the test-mode constraints and runs the
stock hold repair (repair_timing -hold, the flow's 10 ps margin). On the reduced start of cd44708 (before the RTL
mend) with the constraints of 8477ca6, the built tree had 325 endpoints with test-mode hold violations, worst
-762 ps and -231.9 ns in all at placement parasitics. The repair inserted 2,862 buffers (+8.4% of the
design area) and stopped at the buffer limit with -582 ps left:

    [INFO RSZ-0046] Found 325 endpoints with hold violations.
        final |       0 |    2862 |            0 |    +8.4% | -582.142 | -152155.078 | u_phy_port.u_address.q[19]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Repair with buffers therefore does not serve, and the script is not part of the flow or CI. It runs on
a reduced build (`make start BLOCK=memctl CONFIG=reduced`, `flow/flow.sh memctl reduced copy base`,
`flow/flow.sh memctl reduced cts base`, then ORFS's `run` target with RUN_SCRIPT set to it). Test-mode hold
into the phy domain stays a listed miss. Not tried: building the tree so that the mux's test-mode input
is reached without the delay buffers, or clocking the phy registers on the other edge in test mode.
