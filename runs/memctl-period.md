# memctl: choice of the clock period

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
