# memctl: the frozen start

This record describes the start frozen at commit 5f67d37, which was superseded by the start of commit e7749ae (derated constraints, buffered test enable, reset fixes, periods of 2,660 and 950 ps, a cell list without the pin-dense AND-OR masters). Its figures stand as they were measured.

The start is the full configuration of memctl taken by ORFS from synthesis to detailed placement
with the settings and constraints committed with it, and it is the database from which both the
baseline and the tool run continue. `make start` builds it; `flow/report_start.tcl` timed it with
placement parasitics at both corners.

| Figure | Value |
|---|---|
| synthesized cells (flat, ASAP7 RVT/LVT) | 47,422 |
| flip-flops / clock gates / SRAMs | 7,999 / 501 / 12 |
| placed instances, taps included | 48,574 |
| design area, utilization (cells and SRAMs over the core) | 11,113 um2, 60% |
| standard cells over row area | 6,899 of 11,630 um2, 59.3% |
| core | 136 x 136 um, placement density 0.65, macro halo 2 um |
| clocks | clk_ctl 2,520 ps, clk_host 900 ps, clk_phy 5,040 ps |
| setup WNS / TNS, slow corner | +64.2 ps (7.1% of the host period) / 0 |
| hold WNS, before hold repair | +10.6 ps |

The worst path of each group, slow corner:

| Path group | Worst setup slack | Share of its period or bound |
|---|---|---|
| clk_host (900 ps), response FIFO read pointer to host_rsp_data[9] | +64.2 ps | 7.1% |
| clk_ctl (2,520 ps), queue entry fields to another queue's valid bit | +159.7 ps | 6.3% |
| crossings (max_delay), response FIFO storage to host_rsp_data[17] | +288.9 ps | 32% of 900 ps |
| clk_phy | +2,108.8 ps | |

    Startpoint: u_response_fifo.read_binary[1]$_DFFE_PN0P_ (clk_host)
    Endpoint: host_rsp_data[9] (output port clocked by clk_host)
                   590.8   data arrival time
            -20.0  880.0   clock uncertainty
           -225.0  655.0   output external delay
                    64.2   slack (MET)

| Stage | Time |
|---|---|
| yosys (netlist of the earlier start, see below) | 22 min 31 s |
| floorplan, macro placement, taps, grid | 2 min 32 s |
| pin placement and global placement (two passes) | 5 min 31 s |
| resizing and detailed placement | 1 min 26 s |

![memctl start: SRAMs and clock gates (green)](images/memctl-5f67d37-start.png)

The picture was drawn by flow/placement_image.tcl (its GUI version, since replaced by a headless one) from the start's
3_place.odb: the 12 SRAMs along the top and bottom edges and the 501 clock gates.

## Why the block was frozen again

An earlier start (commit e08043f: 65% utilization, placement density 0.72, clocks of 2,400 and
1,000 ps, the stock tree buffers) could not be routed. Its baseline's detailed route ran 4 h 47 min
with 8 threads and still had 2,225 markers in its fourth pass, two thirds of them on M2
(runs/memctl-5f67d37-baseline.md). Read from its databases, standard cells filled 67.7% of the row area at
placement and 77.2% after the clock tree and global-route repair. The tree alone added 2,062 BUFx24
cells, 902 um2 or 8.8% of the rows, because the stock tree builder chose its largest buffer
everywhere. Bins of 5 um held cells at 80 to 100% of their area over about a third of the rows.

The new start changes four settings and one constraint:

| Setting | Earlier start | This start | Reason |
|---|---|---|---|
| CORE_UTILIZATION | 65 | 60 | rows 59% full at placement, about 63% expected after the tree |
| PLACE_DENSITY | 0.72 | 0.65 | less clumping of cells that the tree and repair then add to |
| CTS_BUF_LIST | stock (BUFx24 chosen) | BUFx4, BUFx8, BUFx12 (RVT) | same latency and skew at half the area |
| request FIFO storage to clk_ctl | max_delay 1,000 ps | max_delay of one controller period | read two controller edges after the write (doc/memctl.rst) |
| clk_ctl / clk_host | 2,400 / 1,000 ps | 2,520 / 900 ps | start slack inside 5 to 10% for both clocks |

The tree buffers were compared by building the stock tree on the earlier start's placement with each
list (build/probe, not committed), slow corner, placement parasitics, 0.1 input activity:

| Buffer list | Tree cells | Tree area | Clock power | Largest arrival, clk_ctl |
|---|---|---|---|---|
| stock | 2,592 (1,938 BUFx24) | 917 um2 | 2.59 mW | 571 ps |
| BUFx12 only | 2,630 | 506 um2 | 1.72 mW | 574 ps |
| BUFx4, BUFx8, BUFx12 | 2,647 (2,062 BUFx8) | 438 um2 | 1.50 mW | 592 ps |

The utilization is 5 points under the 65% that the specification gives as "about". At 65%, with the
smaller tree, the rows would be about 72% full after the tree, close to where the earlier start did
not route, and the block is routed twice (baseline and tool run) for each start.

Synthesis maps for a fixed 500 ps (ABC_CLOCK_PERIOD_IN_PS), so the earlier start's netlist was
reused: the synthesis results were copied and the flow continued from 1_synth. A fresh synthesis of
the same RTL gave a byte-identical 1_2_yosys.v before, and `make start` from a clean build folder
synthesizes again.

Before the earlier start, two baselines stopped in the clock-tree stage. Hold repair put 10,268
buffers on the controller-to-phy paths and on the phy outputs and reached the resizer's buffer limit
(RSZ-0060), which the constraints answer with a clock at the phy mux output, a hold multicycle backed
by an assertion, and phy outputs timed to the falling edge at which the device samples. The next
baseline placed 5,900 hold buffers on the request-FIFO registers behind the host inputs and on the
phy read-data registers and failed detailed placement (DPL-0036), so the inputs were given hold
budgets.
