# memctl revision 2: the start

Revision 2 (doc/memctl.rst, Revision 2) was synthesized by `make start BLOCK=memctl CONFIG=drop`
on 49ba50e with the flow and constraints of revision 1. Synthesis took 642 s with 4 threads and gave
50,118 cells, 8,254 flip-flops and 513 clock gates. The revision 1 start, made again by `make
changes BLOCK=memctl CONFIG=full` from aa1f7ff, is byte-identical to the one made from 82ef5bc on
the same machine before revision 2 was added (synthesized netlist and 3_place.odb).

## Detailed placement

The macro placer put the twelve SRAMs in other places than for revision 1 (the queue SRAMs in the
bottom right corner instead of the bottom left), and detailed placement then stopped:

    [INFO DPL-0034] Detailed placement failed on the following 13 instances:
    [INFO DPL-0035]  u_phy_port.g_rdata\[0\].u_rdata.q\[23\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The 13 cells (phy read-data registers, a buffer and three SRAM gates) lay in the 5 um channels
between the SRAMs of the top row. A larger macro halo (4 um) left no room (GPL-0301, 102.5%
utilization). A wider reach of the detailed placer, `-max_displacement {100 40}` in drop.mk only,
legalized them (largest move 53.0 um, no placement violation). Revision 1 is placed as before.

## Start slack and the host period

| Placement | clk_ctl slack (2,720 ps) | clk_host slack | Instances |
|---|---|---|---|
| host period 950 ps, as revision 1 | +230.1 ps (8.5%) | +97.2 ps (10.2%, to host_rsp_data[15]) | 52,057 |
| host period 940 ps (trial copy of the constraints, not committed) | +207.9 ps (7.6%) | +15.8 ps (1.7%, to host_rsp_data[119]) | 52,094 |

At 950 ps the worst host path leaves 0.2% more than the band allows. It runs from the return
FIFO's read pointer through three placement buffers of fanout 23 to 28 and five gates of the
response data multiplexer to the port (595.3 ps against 692.5 ps required). Revision 2 therefore
got a host period of its own,
chosen from placements as revision 1's was. Each trial below placed the synthesized netlist of
49ba50e with the committed flow settings and a copy of the constraints with another host period
(2 threads, 950 ps again with 6), and was timed by flow/report_start.tcl at the slow corner with
placement parasitics.

| Host period (ps) | clk_ctl slack | clk_host slack, endpoint | Crossing (max_delay) slack |
|---|---|---|---|
| 945 | +256.0 ps (9.4%) | +80.9 ps (8.6%), host_rsp_data[59] | +376.2 ps |
| 946 | +231.2 ps (8.5%) | +64.8 ps (6.8%), host_rsp_data[46] | +363.7 ps |
| 947 | +214.5 ps (7.9%) | +76.2 ps (8.0%), host_rsp_data[60] | +380.1 ps |
| 948 | +262.7 ps (9.7%) | +60.7 ps (6.4%), host_rsp_data[108] | +376.5 ps |
| 949 | +232.2 ps (8.5%) | +83.0 ps (8.7%), host_rsp_data[59] | +341.7 ps |
| 950 (repeated) | +230.1 ps (8.5%) | +97.2 ps (10.2%), host_rsp_data[15] | |
| 951 | +210.8 ps (7.8%) | +73.6 ps (7.7%), host_rsp_data[48] | +377.5 ps |

Every trial from 945 to 951 ps but 950 lies in the band on both clocks. Of the two nearest to
revision 1's period, 951 ps lies nearer the middle of the band on both clocks and was taken first
(8b8841b). Its routed baseline then failed signoff's sdc check, which holds clk_host to the
block's limit of 0.95 ns:

    FAIL  sdc          21 of 23 items passed, 668 s
            fail period/func: clk_host: 0.951 ns (at most 0.95, [[timing.clock]] period_ns)

A longer period eases that target, so 949 ps, the longest trial period within it, was taken
instead (5e26259). memctl.sdc now takes the revision from the mode files or the flow (doc/memctl.rst,
Flow and bench), so revision 1's constraints are unchanged. The repeat at 950 ps gave the same
slack as the first placement, so the placement repeats on the same inputs, but it moves by tens
of picoseconds with one picosecond of period.

## The frozen start

`CORES=7 make -j2 all BLOCK=memctl CONFIG=drop` on a fresh clone of 5e26259, with build/ linked to
an empty folder, made the start through make (synth 806 s, start 403 s, beside the revision 1
start of the same run and the tool run of the 951 ps release run). Its placed database is
byte-identical to the 949 ps trial's (3_place.odb md5 d4d0db89…, synthesized netlist 9102a9c8…), so
the trial's report is the start's. The revision 1 start of the same run is byte-identical to that of
release 1.1 (3_place.odb md5 803343e7…). The 951 ps start of 8b8841b, made the same way, was
byte-identical to its trial too (md5 e1b965d7…).

| Figure (slow corner, placement parasitics, flow/report_start.tcl) | Value |
|---|---|
| controller clock / host clock | 2,720 ps / 949 ps |
| clk_ctl setup slack | +232.2 ps (8.5%), queue 2 entry 8 dependency register |
| clk_host setup slack | +83.0 ps (8.7%), host_rsp_data[59] |
| crossings (max_delay) | +341.7 ps, host_rsp_data[94] |
| hold WNS, before the tree | +0.4 ps |
| instances, design area | 52,073, 12,084 um2 (65%) |

![memctl revision 2 start](images/memctl-drop-start.png)

The picture was drawn by flow/placement_image.tcl from the start's 3_place.odb (cells grey,
SRAMs dark, clock gates green).

## Replay on the reduced revision

`make tool BLOCK=memctl CONFIG=reduced_drop` on 49ba50e and aa1f7ff (skew search budget 90 s)
first ran the tool on the reduced revision 1 start (`make changes`, 222 s). It kept the start, so
its change list holds 37 `left` lines and no edit. The replay of that list on the reduced revision
2 start gave:

    Outcomes
      skipped    precondition_enable        26
      skipped    register_missing            8
      left       rejected_skew               3

The 8 register_missing lines are the gates that revision 2 removes and renames (their registers
are gone under the old names). Of the 26 precondition_enable lines most are gates whose function
did not change, whose cones are cut at nets that synthesis named differently (doc/memctl.rst,
Revision 2). The 3 gates found are decisions of the run that follows (reason replayed), whose skew
search then spent its budget on the other groups and kept the start. Of the 20 groups behind the
37 lines, 17 were left out when the search budget ran out and no tree held them. The tool now
writes no `left` line for such a group, so that the run after a replay tries it again.
