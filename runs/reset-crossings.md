# Reset crossings of memctl and eccdp: asynchronous assertion into running domains

Every reset port of both blocks cleared its domain's synchronized reset as soon as the port fell, and
the synchronizers delayed only the release. Registers cleared that way feed registers of a domain that
keeps running, or that only another reset clears. When the port falls inside the setup window of such a
receiver's edge, the receivers fed by the same signal (flip-flops, the enable latches of clock gates,
SRAM enables) resolve it independently. Four cases were traced by hand: a request accepted by the
reorder tracker and not by its memctl queue after rst_host_n, a torn SRAM write selection in eccdp after
rst_host_n, a torn read completion in memctl's reorder tracker after rst_phy_n, and a torn device command
at memctl's phy port after rst_ctl_n. A zero-delay simulation cannot show any of them.

## The check

`tests/rdc/run.sh` elaborates each block with Yosys (read_slang, the kit's Liberty files as blackboxes),
maps it to single-bit cells and follows, for every asynchronous clear or preset net, the output of each
register it clears through logic to the receiving registers, clock-gate enables and SRAM inputs. A
receiver is accepted when the same reset clears it, or when the reset asserts synchronously to the
receiver's clock. Everything else must be listed, with its reason, in tests/rdc/BLOCK.waive, and a line
that matches nothing is an error. A small planted pair (tests/cases/rdc_planted) must give exactly its two
violations, and a stale exception line and a missing file must fail. The check runs in `make test`.

On the RTL of cd44708, with the exceptions written for it (only synchronizer first stages and FIFO entries
read behind their synchronized pointer):

    rdc memctl: 8001 register bits, 10 reset nets, 54511 pairs of cleared register and receiver: 7966 held by the same reset, 0 on the clock of a synchronous reset, 209 waived, 46336 in 301 violations
    rdc memctl_r2: 8257 register bits, ... 46336 in 302 violations
    rdc eccdp: 3944 register bits, 9 reset nets, ... 1111 in 177 violations

Each hand-traced case is among them, for example:

    violation reset ctl_link_n cleared u_request_fifo.read_binary receiver u_reorder.done clock clk_ctl (64 bits)
    violation reset ctl_link_n cleared u_request_fifo.read_binary receiver g_queue[*].u_queue.valid clock clk_ctl (64 bits)
    violation reset phy_reset_n cleared u_phy_port.rdata_valid receiver u_reorder.done clock clk_ctl (64 bits)
    violation reset ctl_reset_n cleared u_scheduler.out_cmd receiver u_phy_port.phy_cmd clock phy_clk (3 bits)
    violation reset mem_link_n cleared u_mem.capture_respond receiver u_mem.u_issue_code.g_bank[*].u_gate.u_icg clock mem_clock (8 bits)

Most of the remaining lines are receivers of the same clock (queue rows, ages, the divider of the phy
clock), unsafe only because the reset asserted asynchronously.

## The mend

Every reset synchronizer keeps its capture flip-flop cleared by the port, so a pulse of any length is
kept, and drives its output through two plain flip-flops, so a reset changes only at edges of its own
clock (doc/memctl.rst and doc/eccdp.rst, Resets). The link resets became handshakes, because with late
assertion a plain synchronizer at the host end let a short host reset end before the other end had
asserted: with that version memctl's reset_host runs failed 28 of 48 at controller clock ratios of 2.3
to 6.7, and eccdp's failed at memory clock ratios of 2.6 and 4.5 with stale SRAM writes. memctl's phy
reset runs on clk_ctl, since the phy clock is parked in reset, and u_scheduler.out_cmd lost its reset, so
that it still changes only at phy clock falls. In eccdp a host reset clears the scrub settings only at the
end of the link handshake, while the memory end holds its copy in reset.

The check then found one path that the hand trace had not: a memory reset moves eccdp's scrub counts to
zero in one step, a change of several Gray bits that the host's count synchronizer could take mixed. The
host now takes a count only once two successive samples agree (2be6345).

| Block | Violations before (cd44708) | After (2be6345) | Exceptions after |
|---|---|---|---|
| memctl revision 1 | 301 lines, 46,336 pairs | 0 | Gray pointer synchronizers, first stage of the reset synchronizers |
| memctl revision 2 | 302 lines, 46,336 pairs | 0 | the same |
| eccdp | 177 lines, 1,111 pairs | 0 | Gray pointer and count synchronizers, settings handshake toggles, reset synchronizers, the settings cleared at the end of the link handshake |

The benches pass on the mended RTL: memctl's 17 runs on each revision, also from random and all-ones
register starts, and eccdp's 35. Each bench was also swept over its reset tests at more clock ratios
(memctl 192 runs per revision, eccdp 216 and 112 more). memctl's new edge check, which asks that the request
FIFO's empty flag, the phy read-data valid and out_cmd change only at the controller edges the design
allows, fails 11 of the 17 runs on the RTL of cd44708.

## Not checked

The check reasons on structure only. It does not follow paths through latches, into clock or clear
pins, or to output ports, treats every register cleared by a reset as changing, and compares clocks by a
root traced through buffers, gates and muxes. Four-state simulation from unknown values was not run; in
eccdp the link handshake's query and acknowledge registers have no reset and rely on the resets asserted
at power-up.
