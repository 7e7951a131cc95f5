# memctl: the baseline, routing not finished

`make baseline` copies the frozen start (commit 5f67d37) and continues the stock flow with the
committed settings: the clock tree with its post-tree repair (blocks/memctl/flow/post_cts.tcl),
global routing with the flow's repair, detailed routing and the final report. The tool's block was
taken through the same steps beside it on the 15-core machine, the baseline with 8 threads and the
tool's block with 7.

| Stage | Time | Result |
|---|---|---|
| clock tree and post-tree repair | 3 min 9 s | 2,108 tree and delay buffers, 2 hold buffers |
| global route with repair (layer adjustments of 11b5473) | 9 min 49 s | no overflow, 410,279 um, setup WNS +5.8 ps |
| detailed route, pin access | 6 min 50 s | |
| detailed route, first pass | 54 min 50 s | 14,348 markers |
| second pass | 1 h 26 min | 2,165 markers |
| third pass, 40% done when the session ended | | |

The clock tree ran under `make baseline`. Global and detailed routing were run again from its
4_cts.odb with the ORFS do-route target once the layer adjustments were added, and the same was
done for the tool's block. The session ended in the third pass, so the baseline has no final database, and the judge, the
pool and the comparison were not run.

## At the clock-tree stage

flow/cts_figures.tcl read 4_cts.odb after the post-tree repair, with placement parasitics, at both
corners, every input toggling at 0.1 a cycle. These are not the bar's figures (typical corner,
extracted parasitics and the bench's activity).

| Figure | Value |
|---|---|
| clock gates | 501 |
| clock-tree and delay buffers | 2,108 |
| clock-network power, report_power Clock group, slow corner | 1.50 mW of 17.0 mW |
| enable setup, slow corner: worst, failing | +19.8 ps, 0 of 501 |
| enable setup, fast corner: worst | +385.2 ps |
| setup WNS, TNS | +19.8 ps, 0 |
| hold WNS | +11.9 ps |

The worst setup path ends at the enable of u_write_buffer.g_slice[0]'s gate, which clocks a
write-data SRAM: the tree's post-repair started from -115.6 ps there and closed it.

## Detailed routing

Every try so far stopped before the router converged. The markers of each pass, from the router's
log:

| Start, global-route adjustment | Pass 1 | Pass 2 | Pass 3 | Time a pass |
|---|---|---|---|---|
| e08043f (65%, density 0.72, BUFx24 tree), 0.25 on every layer | 23,815 | 4,908 | 4,356 | 68 to 97 min |
| 5f67d37, 0.25 on every layer | 21,814 | stopped | | 55 min |
| 5f67d37, 0.65 on M2 and 0.5 on M3 | 14,348 | 2,165 | | 55 and 86 min |

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0    731      0     81      0     87      0      8
    Metal Spacing      468      0    323      0    746      0    318      0    117
    Recheck              4      0   1643      0    973      0    350      0     92
    Short                0      1    503      5    187     15    259     15    106
    eolKeepOut           0      0   6120      0    300      0    485      0     36

After the first pass of the last try, 9,320 of the 14,348 markers are on M2, 6,120 of them
end-of-line keep-out. Global routing with the platform's uniform adjustment put 43% of M2's and 42%
of M3's capacity to use and under 5% of M6 and M7. With 0.65 on M2 and 0.5 on M3 its M2 demand
halved (180,548 to 92,985) and M4 to M6 took the difference, with no overflow. The first pass's markers fell by a third and the second pass's to less than half
of the earlier start's (2,165 against 4,908), with 1,008 end-of-line keep-out markers left on M2,
but a pass still takes about an hour or more with 8 threads. The flat
59,000-cell ASAP7 block of the sign-off tool's notes routed in about 50 minutes altogether, so this
block is several times harder for the router than its size suggests. Standard cells fill 59% of
the rows at placement.

The reduced configuration (about 9,100 cells, 46% utilization, the same flow settings) gives the
same rate. Its first pass, run on its global-route database with 4 threads, left 2,923 markers, 0.32 a
cell against 0.30 for the full block, 990 of them end-of-line keep-out on M2 (6,120 of 14,348 in
the full block). So the
markers do not come from crowding of the full block. They follow the cells and their pin access, and
the reduced block is the cheaper place to find the setting that removes them. The router writes its
marker report every fifth pass, and the probe was stopped after its first, so where the markers lie
has not been read.
