# memctl: release run of `make -j2 all` from an empty build/ (release 1.1)

`CORES=6 make -j2 all BLOCK=memctl` ran on a fresh clone of commit 638319f, with build/ linked to
an empty folder, on 2026-12-23. Nothing was stamped by hand. The block inputs are those of f3161f8
and the tool is that of 1503aea with one change for -dry_run (c68f60f), which a flow run does not
use. The machine ran the eccdp runs and CI beside it, so its times are longer than a quiet run's.

| Stage | Time (s) |
|---|---|
| synth | 523 |
| start | 353 |
| base (copy and finish) | 6,962 |
| judge-base | 724 |
| pool | 62 |
| cgopt (copy, tool run, finish) | 7,605 |
| judge-cgopt | 632 |

The run ends with `compare: fail: 1 bars are not met` and make's exit status 2, the clock-power
row (1.176 mW against at most 1.059 mW). Every other stage passed.

| Compared with the stages of the README's figures | Result |
|---|---|
| synthesized netlist (1_2_yosys.v) | byte-identical |
| placed start (3_place.odb) | byte-identical |
| baseline detailed route, markers after each pass | 8,907, 767, 397, 6, 0 in both |
| baseline judge figures and clock-power pool | identical (pool 14.6%) |
| tool block | the start's database handed on unchanged, as before |
| tool block judge figures | identical |

So `make -j2 all` from an empty build/ gives every memctl figure of the README's release 1.1
table. The tool took 808 s with 6 threads beside the baseline's route (about 9 minutes with 10
threads alone, runs/memctl-cgopt.md).

## The tool of the library model

The tool was changed after 638319f so that it stores no latency figure fitted on a kit
(doc/cgopt.rst, Library model). A fresh clone of a0dd2c7, with build/ linked to the same folder,
ran `CORES=12 make compare BLOCK=memctl`: the stamps held synth, start, base and judge-base, and
the tool stage ran again since its input tool/ had changed.

    derived from the libraries where the trial gave no data: gate delay of ICGx2_ASAP7_75t_R
    clock buffer BUFx12_ASAP7_75t_R, sink stage of 64 DFFHQx4_ASAP7_75t_R/CLK clock pins
    cgopt: no group left before confirmation tree 1, the start is kept

The trial tree gave every figure but the gate delay of the ICGx2 masters, which clock the SRAMs,
are fixed and keep their trial arrivals. The tool took 483 s with 12 threads, kept the start and
wrote its database unchanged. The routed block (stage `cgopt` 4,187 s, route markers 8,907, 767,
397, 6, 0) gave judge figures identical to those of the tool of 1503aea, and the comparison
misses the clock-power bar alone, as before.
