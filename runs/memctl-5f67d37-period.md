# memctl: choice of the clock period

This record describes the start frozen at commit 5f67d37, which was superseded by the start of commit e7749ae (derated constraints, buffered test enable, reset fixes, periods of 2,660 and 950 ps, a cell list without the pin-dense AND-OR masters). Its figures stand as they were measured.

The controller clock period was chosen from placements of the full configuration, with synthesis
mapped at 500 ps in each case (`ABC_CLOCK_PERIOD_IN_PS`), so that only the constraints changed
between them.

At 500 ps, floorplan repair started from a worst slack of -1,093 ps. The critical path runs from an
open-row register of the scheduler through the row-hit search, the grant and the write-buffer
access to the enable of a write-data SRAM gate, about 40 levels of logic.

At 1,300 ps, floorplan repair was still at -143 ps after 2,500 iterations, and the run was stopped.

At 1,600 ps the block was placed (flow settings as committed, macro halo 2 um; a halo of 4 um left
no legal macro placement, MPL-0040). The start, timed by `flow/report_start.tcl` with placement
parasitics:

| Figure | Value |
|---|---|
| setup WNS, slow corner | -203.9 ps |
| setup TNS | -491 ns |
| hold WNS | -3.2 ps |
| instances | 54,879 |
| design area | 11,678 um2, 69% |

The worst path went from a command-queue entry's fields to another queue's dependency register,
1,784 ps with its setup time. A period of 2,000 ps leaves about 196 ps, 9.8% of the period, if
the placed path stays as long, and keeps at least 5% if it grows by up to 96 ps. The host-bus
clock was set to 1,000 ps, where its longest path (the response FIFO to the host outputs) meets
with several hundred picoseconds to spare.

Not checked here: the start at 2,000 ps itself, which is recorded with the baseline.

## The start at 2,000 ps

At 2,000 ps floorplan repair found nothing to do before wires existed, so the netlist reached
placement as synthesized, and the placed start missed by 53.8 ps at the slow corner (TNS -31 ns).
The worst path now ran from the request FIFO through the write buffer's access logic to the enable
of a write-data SRAM gate, 2,034 ps with its setup time. The period was raised to 2,200 ps, which
leaves about 146 ps (6.6%) on the same netlist, and the start was placed again from the same
synthesis result.

## The start at 2,200 ps

Placed again at 2,200 ps, the start met with 36.9 ps (1.7%), TNS 0. The worst path, from the
request FIFO to a queue entry's dependency register, had grown to 2,143 ps: the placed paths
lengthen with the period, by about half of each added picosecond over these three runs, because
placement and repair work less where slack is larger. At that rate 2,400 ps leaves about 137 ps
(5.7%), so the period was set to 2,400 ps.

## The start at 2,400 ps, frozen

Placed at 2,400 ps from the same synthesis result, the start met with 17.1 ps (0.7%), TNS 0, hold
WNS -3.1 ps before any hold repair. The worst path, from the request FIFO into a queue entry's age
row, had grown to 2,363 ps. The three periods gave -2.7%, +1.7% and +0.7% of slack, so raising the
period does not move the start into the 5 to 10% window: synthesis maps at a fixed 500 ps target and
gives the same netlist each time, floorplan repair finds nothing to fix while slack is positive
without wires, and timing-driven placement then spends the remaining slack on wire length. This
start is frozen as it is, and the 5 to 10% rule is listed as not met. A setup margin for the
flow's repair steps was not tried, because it would also change the baseline's repair.

| Figure (slow corner, placement parasitics) | Value |
|---|---|
| controller clock / host-bus clock | 2,400 ps / 1,000 ps |
| setup WNS / TNS | +17.1 ps / 0 |
| hold WNS | -3.1 ps |

## The frozen start's worst path, read again

The paragraph above reads the start's worst path as a 2,363 ps controller-clock path. The start's
timing report (`flow/report_start.tcl`, slow corner, placement parasitics) shows otherwise. The
+17.1 ps path starts at a request-FIFO data register on clk_host and ends in a queue entry's age row
on clk_ctl, and its bound is the crossing's `set_max_delay -ignore_clock_latency` of one host period.

    Startpoint: u_request_fifo.g_entry[0].g_slice[2].u_data.q[29]$_DFF_P_ (clk_host)
    Endpoint: g_queue[2].u_queue.g_entry[15].u_age.q[12]$_DFF_P_ (clk_ctl)
    Path Group: path delay
                   962.4   data arrival time
           1000.0 1000.0   max_delay
            -20.5  979.5   library setup time
                    17.1   slack (MET)

The worst path of each clock group at the same start:

| Path group | Worst setup slack | Share of its bound |
|---|---|---|
| host-to-controller crossings (max_delay 1,000 ps) | +17.1 ps | 1.7% |
| clk_ctl (2,400 ps), queue fields to another queue's dependency row | +144.8 ps | 6.0% |
| clk_host (1,000 ps), response FIFO to host_rsp_data | +152.0 ps | 15.2% |

The crossing bound has been one host period since before the first of the three placements, so the
controller period never bounded the worst path, and the three tries above changed a clock that was
not the limit. The controller clock alone is within the 5 to 10% window at 2,400 ps. The block's
worst slack is not, because of the crossing. The 2,000 and 2,200 ps databases were not kept, so
which group held their worst paths cannot be checked now. Moving the start into the window needs a
crossing bound or request-FIFO read path with room, which changes the frozen constraints or RTL and
therefore needs a new start and baseline.

## The new start at 2,400, 2,480 and 2,520 ps

The block was frozen again with a lower utilization, a smaller tree buffer list and the request
FIFO's storage paths bounded by one controller period (runs/memctl-5f67d37-start.md). Each placement below
is from the same netlist, timed by `flow/report_start.tcl`.

| clk_ctl / clk_host | Worst setup slack | clk_ctl worst | clk_host worst |
|---|---|---|---|
| 2,400 / 1,000 ps | +108.5 ps (clk_ctl, a dependency row's gate enable) | +108.5 ps (4.5%) | not read |
| 2,480 / 1,000 ps | +144.7 ps (clk_host) | +146.9 ps (5.9%) | +144.7 ps (14.5%) |
| 2,520 / 900 ps, frozen | +64.2 ps (clk_host) | +159.7 ps (6.3%) | +64.2 ps (7.1%) |

With the crossing bound moved off the host period, the controller clock's own paths bound clk_ctl,
and 2,400 ps left 4.5%. At 2,480 ps the controller clock was inside the window, and the host clock,
whose worst path is the response FIFO's read to host_rsp_data against a 25% output budget, was
14.5% clear. A host period of 900 ps scales that budget with it and leaves about 70 ps on the same
path, and 2,520 ps was taken for the controller clock to keep clear of the window's lower edge, since
placements of one netlist varied by about 40 ps here. The frozen start has both clocks inside the
window.
