# memctl: the frozen start

The start is the full configuration of memctl taken by ORFS from synthesis to detailed placement
with the settings and constraints committed with it, and it is the database from which both the
baseline and the tool run continue. `make start` builds it; `flow/report_start.tcl` timed it with
placement parasitics.

| Figure | Value |
|---|---|
| synthesized cells (flat, ASAP7 RVT/LVT) | 47,422 |
| flip-flops / clock gates / SRAMs | 7,999 / 501 / 12 |
| placed instances, taps included | 48,602 |
| design area, utilization | 11,116 um2, 65% |
| clocks | clk_ctl 2,400 ps, clk_host 1,000 ps, clk_phy 4,800 ps |
| setup WNS / TNS, slow corner | +17.1 ps (1.7% of the 1,000 ps crossing bound) / 0 |
| hold WNS, before hold repair | +10.6 ps |

Worst setup path: u_request_fifo.g_entry[0].g_slice[2].u_data.q[29] (clk_host) to
g_queue[2].u_queue.g_entry[15].u_age.q[12] (clk_ctl), through the insert logic of a command queue.
It is a host-to-controller crossing, bounded by the max_delay of one host period (962.4 ps of
arrival against 979.5 ps required). The worst clk_ctl path has +144.8 ps (6.0% of the period), and
the worst clk_host path +152.0 ps (runs/memctl-period.md).

| Stage | Time |
|---|---|
| yosys | 22 min 31 s |
| floorplan, macro placement, taps, grid | 3 min 18 s |
| global placement (two passes) | 4 min 53 s |
| resizing and detailed placement | 1 min 58 s |

Synthesis is the long stage because ABC maps for 500 ps. The start's netlist was synthesized once and
reused while the constraints changed; a fresh synthesis of the committed RTL gave a byte-identical
1_2_yosys.v.

Before this start, two baselines stopped in the clock-tree stage. Hold repair put 10,268 buffers on
the controller-to-phy paths and on the phy outputs and reached the resizer's buffer limit
(RSZ-0060): the several-corner session gives the divided clock the slow corner's latency at the
fast corner, which the project's constraints now answer with a clock at the phy mux output, a hold
multicycle backed by an assertion, and phy outputs timed to the falling edge at which the device
samples. The next baseline placed 5,900 hold buffers on the 1,195 request-FIFO registers behind the
host inputs and on the 129 phy read-data registers and then failed detailed placement (DPL-0036),
so the inputs were given hold budgets. With those constraints a trial tree on this start left no
register under the 10 ps hold margin.

Not met: the start was planned with 5 to 10% of setup slack (see memctl-period.md).

![memctl start: SRAMs and clock gates (green)](images/memctl-start.png)

The picture was drawn by flow/placement_image.tcl with flow/placement_view.tcl from the start's
3_place.odb: the 12 SRAMs in the corners and the 501 clock gates.
