# memctl: the baseline, routing not finished

`make baseline` copied the frozen start (commit e08043f) and continued the stock flow with the
committed settings: the clock tree with its post-tree repair (flow/post_cts.tcl), global routing with
the flow's repair, and detailed routing. The tool's block was taken through the same steps beside it
on the same 15-core machine, the baseline with 8 threads and the tool's block with 7.

| Stage | Time | Result |
|---|---|---|
| clock tree and post-tree repair | 2 min 3 s | 2,061 tree and delay buffers, no hold buffer |
| global route with repair | 14 min 33 s | no overflow, 409,430 um; 4 setup and 14 hold buffers |
| detailed route, first pass | 1 h 8 min | 23,815 markers |
| second pass | 1 h 37 min | 4,908 markers |
| third pass | 1 h 18 min | 4,356 markers |
| fourth pass, stopped at 60% | 33 min | 2,225 markers |

The markers after the third pass, from the router's log:

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     77      0     44      0
    EOL                  0    402      0     74      0     63      0      0
    Metal Spacing      237    118      0    533      0     46      0     10
    Recheck              0      3      0      1      0      0      0      0
    Short                0    256      6    158      0     43      1      1
    eolKeepOut           0   1779      0    248      0    253      0      3

Global routing used 46% of M2 and 44% of M3 with no overflow, yet two thirds of the markers are on
M2, mostly end-of-line keep-out. The router was stopped in its fourth pass, with the count falling
again, 4 h 47 min into detailed routing, so the baseline has no final database, and the judge, the
pool and the comparison were not run. The tool's block was stopped earlier (runs/memctl-cgopt.md).

Where the markers lie was not read, because the router writes its marker report only every fifth
pass. Two causes are open. The core is at 65% utilization with a placement density of 0.72, which
crowds M2 between standard-cell pins. The flow's macro placer also left the SRAMs 4 um apart with a
2 um halo, and several pairs face each other with their pin edges across one channel (for example
u_reorder.u_data slices 2 and 0, at x = 24.8 and 28.8 um). Either would need a new start, since both
are frozen floorplan settings.

At the clock-tree stage, with placement parasitics, the baseline had setup WNS +2.3 ps (TNS 0), hold
WNS +11.8 ps, worst enable setup slack +4.7 ps at the slow corner with none of the 501 failing, and
2.59 mW in report_power's Clock group at 0.1 input activity (flow/cts_figures.tcl).
