memctl
======

memctl is a DDR-style memory controller on ASAP7. Host requests of one 128-bit beat arrive on the host-bus clock, cross to the controller clock through an asynchronous FIFO and are sorted into command queues, one per bank group. A scheduler keeps the state of all 16 banks and issues ACT, RD, WR, PRE and REF commands to the PHY-side port, which runs on a half-rate clock divided from the controller clock. Write data waits in a write buffer until its WR is issued. Read data is written into a reorder buffer and responses return to the host through a second asynchronous FIFO.

Function
--------

A request is accepted from the request FIFO when the reorder tracker has a free slot and the queue of its bank group has a free entry. It is then given a tag in acceptance order. The address fields and the write flag are kept in flip-flops of the queue entry, the tag and byte mask in the queue's payload SRAM, and write data in the write buffer at the address of the queue entry. The beat address maps as follows.

============ ============= =======================================
Field        Address bits  Use
============ ============= =======================================
col          [6:0]         column in beats
bank         [10:7]        bank, bank group is bank[3:2]
row          [25:11]       row
(ignored)    [27:26]       not decoded, so these addresses alias
============ ============= =======================================

Each queue entry holds an age row and a dependency row. An entry depends on every older entry of its queue with the same address, unless both are reads, and it is not scheduled until those entries have issued. A read therefore returns the data of the latest write accepted before it. Among the remaining entries, the oldest row hit whose bank has met T_RCD is a column candidate. The oldest entry that misses and whose bank can take its ACT or PRE now is a row candidate, so an older miss whose bank is not ready is passed over. A row candidate asks for ACT on a closed bank or PRE on an open bank. PRE for a miss is held back while row hits to the same bank are waiting, until the bank has served HIT_LIMIT column commands since its ACT. Once the limit is reached, row hits to that bank are held while a miss to it is among the remaining entries, so that the miss's PRE can issue. A held hit is not a column candidate, and a younger row hit of the queue is chosen in its place. RD is also held while INFLIGHT_DEPTH - 2 or more reads are in flight. This hold applies after each queue has chosen its column candidate, so a queue whose oldest ready row hit is a read issues no column command in that cycle, even if it holds a ready write. The scheduler issues at most one command per phy cycle, in this order of priority: initialization PRE, refresh PRE and REF, column commands, then row commands. Queues are served round robin within each class.

The device timing is applied per bank with the meaning below, in phy cycles.

=========== ====== ======================================
Parameter   Value  Minimum distance
=========== ====== ======================================
T_RCD       4      ACT to RD or WR of the same bank
T_RAS       10     ACT to PRE of the same bank
T_RTP       3      RD to PRE of the same bank
T_WR        6      WR to PRE of the same bank
T_RP        4      PRE to ACT of the same bank, PRE to REF
T_RFC       24     REF to any ACT or REF
T_REFI      390    maximum REF to REF distance
=========== ====== ======================================

A refresh is requested REFRESH_MARGIN (40) phy cycles before T_REFI has passed since the last REF. Column and row commands are then held, open banks are precharged as they become ready, and REF is issued once every bank is closed and has met T_RP.

Responses leave in acceptance order, so responses with the same ID keep their request order. A write completes when its WR is issued, and its response carries zero data. A read completes when its data has been written into the reorder buffer.

The block runs in two configurations, the reduced one being set by top-level parameter overrides.

================ ======= ======== ==============================================
Parameter        Full    Reduced  Meaning
================ ======= ======== ==============================================
NUM_QUEUES       4       1        command queues, bank groups are shared out
QUEUE_DEPTH      16      4        entries per queue
ROB_DEPTH        64      8        requests tracked between acceptance and response
FIFO_DEPTH       8       4        entries of each asynchronous FIFO
INFLIGHT_DEPTH   16      8        reads issued and not yet returned
HIT_LIMIT        8       8        column commands per ACT before a waiting miss wins
================ ======= ======== ==============================================

The synthesized size of the full configuration, with the flow's flat Yosys synthesis mapped to the ASAP7 RVT and LVT slow corner libraries without the pin-dense AND-OR, AND3, AND4, OR3 and AO21 cells (blocks/memctl/flow/synth.mk), is given below (runs/reset-mend-baselines.md). The block is placed at 65% utilization with a placement density of 0.70.

============== ======= ========== ================= ======
Configuration  Cells   Flip-flops Clock gates (ICG) SRAMs
============== ======= ========== ================= ======
Full           49,280  8,006      501               12
============== ======= ========== ================= ======

Ports
-----

================ ===== ===== ========= ====================================================
Port             Dir   Width Clock     Meaning
================ ===== ===== ========= ====================================================
clk_host         in    1               host-bus clock
rst_host_n       in    1     async     host-domain reset
clk_ctl          in    1               controller clock
rst_ctl_n        in    1     async     controller-domain reset
rst_phy_n        in    1     async     phy-domain reset
test_mode        in    1     static    selects clk_ctl for the phy domain, opens every gate
host_cmd_valid   in    1     clk_host  request valid
host_cmd_ready   out   1     clk_host  request ready
host_cmd_write   in    1     clk_host  1 for a write, 0 for a read
host_cmd_addr    in    28    clk_host  beat address
host_cmd_id      in    4     clk_host  request ID
host_cmd_wdata   in    128   clk_host  write data
host_cmd_wmask   in    16    clk_host  byte write enables
host_rsp_valid   out   1     clk_host  response valid
host_rsp_ready   in    1     clk_host  response ready
host_rsp_write   out   1     clk_host  1 for a write completion, 0 for read data
host_rsp_id      out   4     clk_host  ID of the request
host_rsp_data    out   128   clk_host  read data
phy_clk          out   1               forwarded phy clock
phy_cmd          out   3     phy_clk   command, 0 CMD_NOP (idle), 1 CMD_ACT, 2 CMD_RD,
                                       3 CMD_WR, 4 CMD_PRE, 5 CMD_REF
phy_bank         out   4     phy_clk   bank
phy_row          out   15    phy_clk   row
phy_col          out   7     phy_clk   column in beats
phy_wdata        out   128   phy_clk   write data, valid with CMD_WR
phy_wmask        out   16    phy_clk   byte write enables, valid with CMD_WR
phy_rdata_valid  in    1     phy_clk   read data valid, one beat per RD in RD order, 1 to
                                       INIT_WAIT (34) phy cycles after the RD,
                                       READ_LATENCY (6) in the testbench
phy_rdata        in    128   phy_clk   read data
================ ===== ===== ========= ====================================================

A request is taken into the request FIFO at a rising clk_host edge where host_cmd_valid and host_cmd_ready are both high. host_cmd_ready does not depend on host_cmd_valid, and nothing is taken before the handshake, so host_cmd_valid may fall again before the request is taken.

phy_bank, phy_row and phy_col hold their last value between commands. phy_row is meaningful with CMD_ACT only.

Read data is matched to the RDs in issue order, so the block needs no fixed read latency. The upper limit of INIT_WAIT phy cycles comes from the resets. Data of a read issued before a controller or phy reset is discarded when it returns during the wait after the release (Resets), and data returning later can be taken for a read issued after the reset. Without resets a longer latency only lowers the read rate, since RD is held while INFLIGHT_DEPTH - 2 or more reads are in flight.

Clocks and modes
----------------

clk_host is asynchronous to clk_ctl. The phy clock is divided by two from clk_ctl in u_clocks. The divider flop drives a kit buffer, and the buffer drives the test-mode clock mux, whose output clocks the phy domain and leaves the block as phy_clk. The mux is an AO22 with an inverted select. Its select comes from a kit buffer on test_mode, so a single pin carries it. The constraints refer to the cells below. After flat synthesis the hierarchy separator is a dot (for example u_clocks.u_half_buf).

========================== =========== ===================================================
Instance                   Cell        Pins used by the constraints
========================== =========== ===================================================
u_clocks/u_half_reg        DFFASRHQNx1 CLK (clk_ctl), QN (divided clock, fed back to D)
u_clocks/u_half_buf        BUFx2       Y, source pin of the generated half-rate clock
u_clocks/u_phy_mux_select  BUFx2       A, the mux select (case analysis in test mode)
u_clocks/u_phy_mux_invert  INVx1       Y, inverted select
u_clocks/u_phy_mux         AO22x1      A1 (clk_ctl), B1 (half-rate clock), Y (phy clock)
========================== =========== ===================================================

u_half_reg takes the synchronized phy reset (u_phy_reset_sync, on clk_ctl) synchronously, so the phy clock ends a phase before it parks low, and it stays low while the phy domain is in reset (Resets). u_half_buf and u_phy_mux_select are dont_touch from synthesis on, because the constraints name them and buffer removal would otherwise take them out. The divider register is left free, since the tree builder must reconnect its clock pin. The register u_clocks.phase is a copy of the divider state for controller logic, and is 0 in the clk_ctl cycle that ends on a rising phy clock edge.

The transfers between the controller and the phy domain are synchronous single-cycle paths at the clk_ctl period, with no exception. The scheduler decides in a cycle where phase is 0 and registers the command in an issue stage. The output registers u_scheduler.out_* take it at the next phy clock fall and hold it across the following rise, at which the phy domain samples them, one clk_ctl period after they were written. Because they never change on a rising phy clock edge, zero-delay simulation samples them as the layout does. In functional mode the constraints therefore check hold from these registers, and from u_phy_port.command_reset_n, whose release comes only at a phy clock fall, one controller cycle later (set_multicycle_path -hold 1 to clk_phy). The assertions outputs_stable_at_phy_rise in memctl_scheduler and command_release_at_phy_fall in memctl_phy_port state the two properties, and the bench runs with assertions on. Test mode clocks the phy registers from clk_ctl, so every edge is a phy clock rise and every path into the phy domain keeps its same-edge hold check there. The tree builder would reach the mux's test-mode input (u_clocks.u_phy_mux/A1) from a leaf of clk_ctl through a chain of delay buffers, so the flow takes that pin off clk_ctl for the tree and joins it to the clock port's net as soon as clock_tree_synthesis returns (blocks/memctl/flow/finish/pre_cts.tcl, which the tool's trial trees source too). The flow then repairs hold once more on the built tree against the test-mode constraints (blocks/memctl/flow/finish/test_mode_hold.tcl), since its own repairs see the functional constraints only. Any other register into the phy domain, such as the synchronized phy reset, keeps the same-edge check in both modes. Read data captured on a phy clock edge is consumed by the controller in the next clk_ctl cycle, in which phase is 1.

Constraints
~~~~~~~~~~~

One file, blocks/memctl/constraints/memctl.sdc, holds both modes, and func.sdc and test.sdc select the mode. The clocks are listed below.

=============== ===================================== ================================================
Clock           Defined on                            Meaning
=============== ===================================== ================================================
clk_ctl         port clk_ctl                          controller clock, 2,720 ps
clk_host        port clk_host                         host-bus clock, 950 ps, asynchronous
clk_half        u_clocks.u_half_buf/Y                 divided by two from clk_ctl
clk_phy         u_clocks.u_phy_mux/Y (combinational)  clk_half in functional mode, clk_ctl in test mode
phy_clk_out     port phy_clk                          the forwarded phy clock
=============== ===================================== ================================================

clk_phy is defined at the mux output, because without it the timer traces the divided clock's latency through the mux select. In functional mode test_mode is held at 0 by case analysis. In test mode only the mux select pin (u_clocks.u_phy_mux_select/A) is held at 1, so the gates' test-enable net stays live and the registers behind the gates stay timed. Crossings between clk_host and the controller clocks pass synchronizers or a Gray-coded FIFO, and only their delay is bounded (set_max_delay -ignore_clock_latency of one host period, with hold not checked). The paths from the request FIFO's storage into the controller are bounded by one controller period instead. A word is written on a clk_host edge together with the write pointer that covers it; the controller sees that pointer only after its two synchronizer flip-flops, so the word is read no earlier than the second clk_ctl edge after the write and captured at the third, at least two controller periods after it was launched. The only entry whose storage can change while the controller reads it is the one at the read pointer of an empty FIFO, and an empty FIFO accepts nothing (accept includes !request_empty), so a value captured then is never used. One controller period is half of that margin. The response FIFO's storage is read on clk_host, so the host period bounds it as before. The resets are bounded by one host period too. The testbench checks the two-period distance at every accepted request (Verification). Host ports have budgets of 25% of the host period against the mean clock arrival. Phy outputs are timed to the falling edge of phy_clk_out, at which the device samples them, with a budget of half a controller period.

The device drives read data from the falling edge of phy_clk, as the device model of the testbench does, and the controller captures it at the next rising edge. The constraints take 90 ps of output hold and valid data a quarter of a controller period after that edge. Both figures are assumed, since the block has no datasheet to take them from. Clock and data inputs are driven by a BUFx2 and outputs carry 2 fF.

Every delay is derated by 5% (0.95 early, 1.05 late, cell and net delays), so the flow's repair, the tool and the judge time the same slack. The SRAM model has one typical view, which serves both corners, so its cells are derated by 10%.

In test mode the tester drives the block at the functional clock rates and reads the phy outputs itself, strobing them a quarter of a controller period ahead of its next rising clock edge, timed against clk_ctl at the registers' mean arrival (against the forwarded clock at the port, hold at the same edge would count the forwarded clock's insertion delay against the block). It drives test_mode and the phy read data in place of the device, 90 ps (test_mode: 0 ps) to a quarter controller period after the rising clk_ctl edge at the registers' mean arrival. test_mode is set before the test clocks start and held, so its paths into the host-domain gates are a crossing, bounded by one controller period like the request FIFO's storage; timed as clk_ctl to clk_host paths they would leave 10 ps or less between the two clocks' edges. These are the tester's budgets, and they replace the device's falling-edge timing, which leaves half a controller period in functional mode and nothing when phy_clk runs at the controller rate; on the read side it would leave a quarter period less the forwarded clock's insertion delay, which the start's predicted latencies put 145 ps short at a phy read-data gate enable (runs/memctl-start.md).

test_mode drives the SE pin of every clock gate. The input is held at 0 by case analysis in functional mode, so the flow's port buffering and repair pass over it. The flow therefore releases it before placement repair, puts a BUFx4 ahead of the gates and lets repair_design build the tree (blocks/memctl/flow/pre_resize.tcl). The mux select stays on the port. The two dont_touch cells of u_clocks are passed over by the grid's global connection, so the flow releases them for it (blocks/memctl/flow/post_pdn.tcl).

Clock periods
~~~~~~~~~~~~~

clk_ctl has a period of 2,720 ps and clk_host of 950 ps, or 949 ps in revision 2 (Flow and bench). Synthesis maps for 500 ps, so the netlist does not depend on the periods. The periods were chosen from placements of the frozen constraints, the controller period last on the start of d031b5b (runs/memctl-d031b5b-start.md). The starts of 2be6345 (slow corner, placement parasitics, with the derate; runs/reset-mend-baselines.md) leave these worst setup slacks:

=========== ====================================================== ================ ================
Clock       Worst path                                             Revision 1       Revision 2
=========== ====================================================== ================ ================
clk_host    response FIFO read pointer (u_response_fifo, in        92.8 ps (9.8%)   90.9 ps (9.6%)
            revision 2 u_return_fifo) to host_rsp_data, against
            the 25% output budget
clk_ctl     command-queue entry's fields to a queue entry's        133.8 ps (4.9%)  88.8 ps (3.3%)
            dependency or age gate enable, after 20 ps of
            uncertainty and the gate's setup time
=========== ====================================================== ================ ================

The controller slack of both starts is below the 5 to 10% of the period that a start must leave. The controller period cannot rise, since 2.72 ns is the block's limit.

In test mode (test_mode at 1) the phy domain is clocked by clk_ctl and every clock gate is transparent. The mode exists for structural test and timing, and the block's function is not defined in it.

Clock gating
------------

Every gate is an instance of memctl_clock_gate, which contains one ICGx1_ASAP7_75t_R (u_icg) with its SE pin tied to test_mode. The gates at SRAM clock pins are instances of memctl_macro_clock_gate, which holds an ICGx2_ASAP7_75t_R instead, because the single drive gave a 427 ps edge into the SRAM's 25 fF clock pin at the slow corner on the routed baseline of the start of d031b5b (limit 320 ps), and the flow may not size a clock gate. Each register bank has its own gate driven by its load enable, even where banks share an enable.

========================================== ===== ================================================
Register bank                              Gates Enable
========================================== ===== ================================================
queue entry row                            64    insert into the entry
queue entry fields (write, bank, column)   64    insert into the entry
queue entry age row                        64    insert, or dequeue of an entry the row refers to
queue entry dependency row                 64    insert, or dequeue of an entry the row refers to
bank open row                              16    ACT to the bank
bank waits (column, precharge, activate)   48    the command that loads it, or wait nonzero
bank hit streak                            16    ACT, or column command below the limit
reorder slot identity                      64    allocation of the slot
reads in flight                            16    RD issue into the entry
FIFO entry storage, per 64-bit slice       48    write into the entry
scheduler counters and issue stage         3     their own update condition
controller output registers                6     command present, or CMD_WR
reorder pointers and response registers    9     their own update condition
phy port registers                         10    command present, CMD_WR, or read data valid
write buffer and reorder SRAM clocks       8     SRAM access
========================================== ===== ================================================

The counts are those of the full configuration, 501 in all.

The bank waits and the age and dependency rows take part of their gate enable from the register behind the same gate. The write buffer and reorder SRAMs (8 in the full configuration) are clocked through gates. The payload SRAMs are clocked by clk_ctl directly. Valid bits, FSM state, pipeline control, reset synchronizers and all synchronizer stages are ungated.

Memories
--------

All SRAMs are fakeram7_256x32 macros clocked from clk_ctl. The full configuration has 12.

================================================ ========== ================= ================ =======
Instance                                         Count      Contents          Address          Clock
================================================ ========== ================= ================ =======
g_queue[q].u_queue.u_payload.g_slice[0].u_sram   NUM_QUEUES tag, byte mask    queue entry      clk_ctl
u_write_buffer.g_slice[s].u_sram                 4          write data        queue and entry  gated
u_reorder.u_data.g_slice[s].u_sram               4          read data         tag              gated
================================================ ========== ================= ================ =======

Slice s of the write buffer and the reorder buffer holds data bits 32s+31 to 32s. Every access asserts ce_in for one cycle and the read data is taken from rd_out in the next cycle, because the model drives rd_out unknown after an edge with ce_in low. A queue never inserts in the cycle its payload is read, and the write buffer never stores in the cycle it is read for a WR. The reorder buffer gives data returning from the phy priority over the read for a response.

The RTL expects a write to replace the addressed word. The fakeram7_256x32 simulation model in the platform ORs the written word into the stored one instead, and its storage starts unknown, so simulation with that model cannot return correct payloads or data.

Clock-domain crossings
----------------------

All crossings between clk_host and clk_ctl are listed below. Every synchronizer has two flip-flop stages with no logic between them.

==================== ==================== ==========================================
Instance             Direction            Carries
==================== ==================== ==========================================
u_request_fifo       host to controller   requests, Gray pointers, depth FIFO_DEPTH
u_response_fifo      controller to host   responses, Gray pointers, depth FIFO_DEPTH
u_host_link_sync     to host              reset requests, controller end of the link reset
u_ctl_link_sync      to controller        reset requests, answer of the host end
==================== ==================== ==========================================

FIFO storage is written in the source domain and read through a multiplexer in the destination domain, after the pointer that covers it has been synchronized. The phy domain is related to clk_ctl, and its reset is synchronized to clk_ctl, so it has no crossing.

Resets
------

Each reset port clears the capture flip-flop of its reset synchronizer asynchronously, so a pulse of any length is kept. Two flip-flops without reset carry it on, and the synchronized reset asserts at the second edge of its clock after the port falls and is released at the third edge after the port rises. It therefore changes only just after an edge of its own clock, so the registers that it clears change like any other register of the domain and every receiver takes the change at the same edge. A reset asserts only while its clock runs, and every port needs a reset after power-up, because the synchronizer outputs start unknown.

============================== ========== ==================================================
Synchronizer                   Clock      Input
============================== ========== ==================================================
u_host_reset_sync              clk_host   rst_host_n
u_ctl_reset_sync               clk_ctl    rst_ctl_n
u_phy_reset_sync               clk_ctl    rst_phy_n
u_ctl_link_sync                clk_ctl    host or controller reset, controller end of the link
u_host_link_sync               clk_host   host or controller reset or ctl_link_n, host end
============================== ========== ==================================================

The phy reset is synchronized to clk_ctl, because the phy clock is parked while it is asserted. It also parks the divider, so the phy clock and the logic that follows phase leave reset at the same edge.

=========== ================================================================================
Reset alone Behavior
=========== ================================================================================
rst_host_n  Requests in the request FIFO are discarded. Requests already in the queues are
            still executed, but their responses are dropped, including those that complete
            after the reset ends. Requests accepted after the reset are answered normally.
rst_ctl_n   Queues, bank state, reorder tracking and both FIFOs are emptied. After the
            commands already decided, the phy port sees only CMD_NOP until the
            initialization above. The host receives no response for requests accepted
            before the reset. When rst_ctl_n falls and rises between two clk_ctl edges,
            the request at the head of the request FIFO can still be queued, since the
            queues leave reset one edge before the link reset asserts. It is carried out
            after the initialization and gets no response.
rst_phy_n   A command on the phy port is completed. phy_cmd is then held at CMD_NOP,
            phy_clk stays low and returning read data is dropped. The controller stops
            issuing, keeps its queues, and completes reads still in flight with zero data.
            Commands chosen shortly before the reset but not yet on the phy port are lost,
            so data of writes in flight at that moment is not guaranteed.
=========== ================================================================================

A write whose response has reached host_rsp_valid before a reset asserts was already on the phy port, so no reset loses it. A phy reset can lose only writes not yet answered when it asserts, and such a write may still be answered after the reset.

Host link
~~~~~~~~~

Both ends of the two asynchronous FIFOs must be in reset at the same time, so that their pointers restart together. A host or controller reset requests the link reset at both ends, and each end asserts at the second edge of its own clock after the request. A handshake decides the release.

* The controller end (ctl_link_n) is requested while host_reset_n or ctl_reset_n is low. It is released once the request has gone and the host end has answered that it has seen ctl_link_n low.
* The host end (host_link_n) is requested while host_reset_n, ctl_reset_n or ctl_link_n is low. It is released once the request has gone and it has seen ctl_link_n low at a clk_host edge since it asserted. The answer to the controller end (host_link_seen) is set at that edge and cleared when the host end is released.

Each end samples the other's signal through two flip-flops, and only while it is in reset itself, so every value that it acts on was taken after its own assertion and none is left over from an earlier reset.

The handshake cannot deadlock. While the controller end is in reset, the request of the host end is present, so the host end asserts within two clk_host edges and stays in reset. The controller end waits for the answer, so the host end finds ctl_link_n low and answers, and the controller end is released a few clk_ctl edges after its request has gone. The host end's request is then gone too once the ports are released, and it has already seen the controller end. Every reset of the host end comes from a request that also reaches the controller end, whose capture flip-flop keeps any pulse, so the host end never waits for a controller reset that does not come.

The two resets always overlap. The answer is set from a sample at which both ends are in reset, and the controller end is released only after it has sampled the answer set, after its own assertion, while the host end is still in reset. The host end is released only after it has seen ctl_link_n low after its own assertion and then ctl_link_n released. Neither argument depends on the ratio or phase of the two clocks or on the length of the pulse. A plain reset synchronizer as the host end would not do, because a slow controller end can assert only after a short host reset has already ended, and requests accepted in between would then be lost.

A link reset moves a Gray pointer back to zero in one step, a change of several bits that the synchronizer at the other end could capture mixed. Both ends assert at the second edge of their own clock after the same request, so the change leaves the other end's synchronizer no earlier than the edge at which that end's own link reset clears it.

Until the link reset has asserted, both host ports work as usual: a request accepted then is treated as accepted before the reset, and a response taken then is delivered. host_cmd_ready and host_rsp_valid fall just after the fourth clk_host edge after rst_host_n falls, and just after the second clk_host edge that follows the second clk_ctl edge after rst_ctl_n falls.

ctl_link_n also sets the drop mark of every reorder slot and clears the response stage of u_reorder and the write side of the response FIFO, all at one clk_ctl edge. Allocation of a slot clears its mark. The read side of the response FIFO is held by host_link_n, which cannot leave reset before ctl_link_n has asserted and then been released, so no response retired before the marks were set reaches the host after host_rsp_valid has fallen.

Controller and phy
~~~~~~~~~~~~~~~~~~

After any controller or phy reset the controller waits INIT_WAIT (34) phy cycles, in which no command is issued. During the wait the reads still in flight complete with zero data, and read data returning from the device is discarded, because it belongs to a read issued before the reset. The controller then issues PRE to each of the 16 banks in turn, because the device may still hold rows opened before the reset, and a refresh follows at once. The device must therefore accept PRE to an idle bank, which must meet T_RP only. The first PRE is launched on phy_cmd 36.5 to 37.5 phy cycles (73 to 75 clk_ctl periods) after rst_ctl_n or rst_phy_n is released.

u_scheduler.out_cmd has no reset, since a reset could change it at a rising phy clock edge. It loads only at controller edges that are not phy clock rises, from the issue stage, which the controller reset clears. A command decided before the reset can therefore still be launched, and the device samples no command from the third phy_clk fall after rst_ctl_n falls.

A phy reset parks the phy clock low at the third clk_ctl edge after rst_phy_n falls, at the end of a phase, so the clock rises at most once between the port falling and the parking (Clocks and modes). A command on the phy port at that point stays there until the phase has ended, so the device samples it whole, with its address. phy_cmd is then cleared by u_phy_port.command_reset_n, a clk_ctl register that follows the synchronized phy reset. It asserts only at a clk_ctl edge where the phy clock rises or would rise, the third or fourth edge after rst_phy_n falls, and it is released only at a phy clock fall, the second clk_ctl edge after the synchronized phy reset is released. A port pulse shorter than a clk_ctl period gives a synchronized reset of one cycle, which can end on a phy clock fall, so u_phy_port.reset_missed keeps it until the next rise and command_reset_n asserts there. The phy address register is held while either is set, because the scheduler's output register keeps its last command through the reset and the first phy clock rise after the release still sees it. phy_bank, phy_row and phy_col keep their value throughout. Read data at the port is dropped while the phy domain is in reset.

Reset crossings
~~~~~~~~~~~~~~~

Every register cleared by a synchronized reset changes just after an edge of its own clock and is timed like any other path of that clock. The registers cleared by a reset whose output reaches another clock are listed below.

======================================== ============================== =========================================
Register                                 Reaches                        Safe because
======================================== ============================== =========================================
capture flip-flop of every synchronizer  next flip-flop of the same     first stage of a two-flop synchronizer
                                         synchronizer
FIFO Gray pointers (link resets)         pointer synchronizer of the    first stage of a two-flop synchronizer,
                                         other end                      the reset step is covered above
host_reset_n, ctl_reset_n, ctl_link_n    capture flip-flops of the      asynchronous clear of a capture flip-flop
                                         link synchronizers
ctl_link_n, host_link_seen               the other link end             first stage of a two-flop synchronizer
phy_reset_n, command_reset_n             phy port registers, divider    the phy clock is divided from clk_ctl,
                                                                        so the paths are synchronous
======================================== ============================== =========================================

Verification
------------

The testbench memctl_tb in blocks/memctl/tb instantiates the block as dut with its default parameters, a device model (memctl_dram_model) on the phy port and a reference model of the host-visible memory. It is pure SystemVerilog for Verilator (--binary --timing) and uses no DPI and writes no files. blocks/memctl/tb/run.sh builds it into build/memctl-tb (or BUILD) and runs every plusargs set below. It exits non-zero if any run fails. PERIOD_NS and CTL_PERIOD_NS set the clock periods of the runs (0.95 and 2.72 ns by default, the flow's), and FILES replaces the file list (blocks/memctl/rtl/files.f), for example with a netlist. REVISION (1 or 2) selects the revision whose write responses the bench expects. It is 2 with blocks/memctl/rtl/files_r2.f and 1 with any other list, so a netlist of revision 2 needs REVISION=2.

With either RTL file list, run.sh also compiles memctl_tb_fifo_check and memctl_tb_edge_check, which reach into the RTL. memctl_tb_fifo_check watches u_request_fifo. At every clk_ctl edge that accepts a request it checks that the entry being read was written at least two controller periods earlier and has not changed since the previous clk_ctl edge, which is the assumption behind the request FIFO's crossing bound (Constraints). It prints the shortest distance seen. memctl_tb_edge_check fails when a signal behind one of the reset hazards changes between clk_ctl edges: the request FIFO's empty flag, the phy port's read data valid, and the scheduler's output command, which must also keep still at every edge where the phy clock rises or would rise, in reset too. Zero-delay simulation cannot show receivers that resolve a late change differently, only a change that does not come at an edge. A copy of the RTL in which every synchronizer asserts with its port, the phy reset is synchronized to the phy clock and out_cmd is reset asynchronously fails it in 11 of the first 17 runs. A netlist run leaves both checks out, because the netlist has no such hierarchy.

clk_host runs at +period_ns. clk_ctl runs at +ctl_period_ns, or at +ctl_ratio times the host period, and defaults to the host period. clk_ctl starts 0.37 of its period after clk_host, so equal periods do not give coincident edges. +seed selects the stimulus and +requests the number of requests (3000 by default). +verbose lists every accepted request, response, reset edge and device command.

A run passes when its last line is BENCH PASS. Every failed check prints a line that starts with BENCH FAIL. Checks that are evaluated every cycle print their first three failures only. A watchdog fails the run when requests are outstanding and nothing is accepted or answered for 20,000 host cycles, or when the simulated time exceeds a limit set by the number of requests. Every run prints FIGURE cycles, the host cycles from the end of the first reset to the last response.

Runs
~~~~

============================== ==============================================================================
Plusargs                       Stimulus
============================== ==============================================================================
+test=workload                 Activity run for power: 3000 requests, 60% reads, 8 IDs, row locality of 80%,
                               15% partial byte masks, 30% request gaps, host_rsp_ready high 95% of cycles
+test=stalls +seed=2           Gaps of 60% with host_rsp_ready at 35%, then 5%, then back-to-back requests
+test=reset_host +seed=14      12 short rst_host_n pulses (1 to 6 host cycles) and one longer than T_REFI
+test=reset_ctl +seed=4        The same sequence on rst_ctl_n
+test=reset_phy +seed=8        The same sequence on rst_phy_n
+test=first_cycle +seed=6      For all resets together and then each reset alone, a write presented in the
                               first host cycle after the release, then a read of the same beat. After a
                               controller or phy reset the device also drives read data in the first
                               phy cycle after the release.
+test=random +seed=7/8         50% reads, 16 IDs, wide addresses with bits 27:26 set, half the masks partial,
                               clk_ctl at 0.6 and 1.7 times the host period
+test=stalls +seed=9           As above, clk_ctl at 1.3 times the host period
+test=reset_host +seed=3       As above, clk_ctl at 2.3 times the host period
+test=reset_phy +seed=19       As above, clk_ctl at 1.3 times the host period
+test=first_cycle +seed=11     As above, clk_ctl at 0.55 times the host period
+test=reset_host +seed=6       As seed 14
+test=reset_host +seed=9       As seed 14, clk_ctl at 2.3 times the host period
+test=reset_phy +seed=6        As seed 8
+test=reset_phy +seed=5        As seed 8, clk_ctl at 2.3 times the host period
+test=first_cycle +seed=1      As seed 6, clk_ctl at 1.3 times the host period
+test=reset_host +seed=2       As seed 14, clk_ctl at 5 times the host period
+test=reset_ctl +seed=1        As seed 4, clk_ctl at 5 times the host period
============================== ==============================================================================

During each reset the driver keeps a request presented, so a transfer accepted in reset is seen. The runs without +ctl_ratio carry +ctl_period_ns, and the flow's clock periods are passed to them. The five runs ahead of the last two failed on the RTL before the reset fixes (Results). The last two run clk_ctl at five host periods. A short rst_host_n or rst_ctl_n pulse has then ended several host cycles before the controller end of the host link asserts, so a host end released without having seen ctl_link_n low would restart its FIFO pointers alone (Host link). A copy of the RTL in which memctl_link_sync never loads far_stage, so that each end releases without the other's answer, passes the first 17 runs and fails both of the last two on each revision: the host port delivers old entries of the response FIFO again, as responses of the wrong kind or to no outstanding request, and in the reset_ctl run a request FIFO entry is read less than two controller periods after its write (runs/memctl-link-handshake-bench.md). The sign-off bench check lists all nineteen.

Checks
~~~~~~

The device model samples the phy port on the falling edge of phy_clk, because the block changes its outputs on the rising edge. It keeps the state of each bank, stores written beats in a sparse memory and returns read data READ_LATENCY phy cycles after each RD, in RD order. A beat that was never written reads as a fixed function of its address, which the reference model shares, so reads of unwritten beats are checked too.

====================================== =====================================================================
Check                                  Rule
====================================== =====================================================================
ACT                                    bank precharged, T_RP since its PRE, T_RFC since REF
RD, WR                                 bank active, T_RCD since its ACT (data uses the open row, since
                                       phy_row is meaningful with ACT only)
PRE to an active bank                  T_RAS since ACT, T_WR since WR, T_RTP since RD
REF                                    every bank precharged and T_RP since its PRE, T_RFC since REF
refresh interval                       no more than T_REFI phy cycles without REF
idle address                           phy_bank, phy_row and phy_col unchanged while phy_cmd is CMD_NOP
initialization                         after a controller or phy reset, no command for INIT_WAIT phy cycles
                                       after the release, then PRE to banks 0 to 15 in order, then REF
phy_clk                                every high and low phase at least 0.9 clk_ctl periods
response data                          a read returns the latest write accepted before it, per byte
response order and count               per ID in request order, one response per request, of the right kind
write response data                    zero in revision 1, the ID's write count in revision 2 (Revision 2)
valid and ready                        host_rsp_valid and its payload held until host_rsp_ready
completion                             no request outstanding at the end of the run
====================================== =====================================================================

The reset checks follow the Resets section above.

============ =================================================================================================
Reset alone  Checked
============ =================================================================================================
rst_host_n   host_cmd_ready and host_rsp_valid low from the edge after the host link reset has asserted
             until the release, judged once at that edge for a shorter pulse. Requests still outstanding
             then get no response, and beats written by them are no longer predicted until written again.
             A REF is issued during a reset longer than T_REFI, and phy_clk keeps running.
rst_ctl_n    As for rst_host_n. No command sampled from the third phy_clk fall of the reset, then the
             initialization above. phy_clk keeps running.
rst_phy_n    phy_cmd is CMD_NOP from the fifth clk_ctl edge after the assertion until the release, and
             phy_clk rises at most once while asserted. Host requests may be
             accepted. Reads outstanding at the reset may return zero data. Writes outstanding at the reset
             may be lost, so their bytes are no longer predicted, also for reads accepted after them.
============ =================================================================================================

The phy_cmd rule allows a command for four clk_ctl edges after rst_phy_n asserts, because a command on the port is completed (Resets). A rule that asked for CMD_NOP at every edge in reset could not be met together with the phy_clk phase that the divider finishes and the idle address rule.

The response data check fails if read data driven in the first phy cycle after a controller or phy reset reaches the response of another read. The first_cycle run fails if the device model did not drive it.

The following points are not stated in the sections above and are assumptions of the testbench. The T_REFI interval restarts when a controller or phy reset is released, because the controller cannot refresh in reset. A PRE to an idle bank is accepted without a timing check. Responses are checked per ID, although the block returns them in acceptance order. Address bits 27:26 are ignored, as the address map states. The first two commands sampled after a controller or phy reset asserts may still be ones launched before the controller saw the reset.

Cell and memory models
~~~~~~~~~~~~~~~~~~~~~~

The kit's standard-cell models in $FLOW_HOME/platforms/asap7/verilog/stdcell compile in Verilator and are read by path. The fakeram7_256x32 model is read from $FLOW_HOME/platforms/asap7/verilog, and run.sh writes a copy into build/memctl-tb in which a write replaces the word instead of ORing into it, as the sign-off simulation does.

Registers start random in gate-level runs, and an asynchronous reset whose net already starts low gives no falling edge in simulation, so a gated register behind it would never be reset. The bench therefore holds every reset high for 12 clk_ctl and 4 clk_host cycles before asserting them. Host outputs are judged once the host link reset has asserted, phy outputs from the fourth phy_clk rise after the release, since phy_clk is stopped in reset. A workload run from random register initialization (+verilator+rand+reset+2) stops at 2 ns on the assertion command_release_at_phy_fall for four of seven Verilator seeds, and so does one from all ones (+verilator+rand+reset+1), because the assertion is not held off before the first reset (runs/memctl-link-handshake-bench.md).

Activity for power
~~~~~~~~~~~~~~~~~~

``blocks/memctl/tb/run.sh saif`` builds the bench with --trace-saif --trace-underscore and the define MEMCTL_TB_DUMP, and writes the workload run's activity to build/memctl-tb/workload.saif. The hierarchy is that of the RTL under memctl_tb/dut, so a gate-level power run needs its own activity from the netlist. The trace build takes several minutes.

Coverage and mutation analysis are not goals of this smoke-level testbench and were not measured. The faults planted in copies of the RTL that this section names are single probes, not a mutation score. test_mode is 0 in every run, and the block's function in test mode is not simulated.

The bench is built with assertions on, so outputs_stable_at_phy_rise in memctl_scheduler and command_release_at_phy_fall in memctl_phy_port are checked in every run. A copy of the RTL whose output register loads in every controller cycle fails the first in the first run, 283 ns into the workload, and a copy of the second assertion that asks for the release at a phy clock rise fails in each of the first 17 runs, 16 ns into the workload run.

Results
~~~~~~~

The first 17 runs of run.sh with a host period of 0.9 ns are listed below, before the reset fixes (RTL and testbench as they were) and after them. The cycles are those of the FIGURE line.

================================ ===================================== ===============
Run                              Before                                After (cycles)
================================ ===================================== ===============
workload                         pass                                  pass (29,904)
stalls seed 2                    pass                                  pass (39,700)
reset_host seed 14               pass                                  pass (31,304)
reset_ctl seed 4                 pass                                  pass (29,717)
reset_phy seed 8                 address changed without a command     pass (35,148)
first_cycle seed 6               address changed without a command     pass (21,049)
random seed 7, ratio 0.6         pass                                  pass (7,405)
random seed 8, ratio 1.7         pass                                  pass (20,917)
stalls seed 9, ratio 1.3         pass                                  pass (28,453)
reset_host seed 3, ratio 2.3     pass                                  pass (23,824)
reset_phy seed 19, ratio 1.3     address changed without a command     pass (15,869)
first_cycle seed 11, ratio 0.55  pass                                  pass (4,075)
reset_host seed 6                wrong read data                       pass (31,056)
reset_host seed 9, ratio 2.3     response with no request outstanding  pass (23,877)
reset_phy seed 6                 address changed, wrong read data      pass (34,302)
reset_phy seed 5, ratio 2.3      address changed without a command     pass (26,811)
first_cycle seed 1, ratio 1.3    address changed without a command     pass (9,185)
================================ ===================================== ===============

The four reset tests (reset_host, reset_ctl, reset_phy and first_cycle) were also run at seeds 1 to 12, each at the flow's periods and with clk_ctl at 0.55, 1.3 and 2.3 times the host period, which makes 192 runs. Before the fixes 85 of them failed, 75 first on the address rule, 5 on wrong read data and 5 on a response with no request outstanding. After the fixes all 192 pass.

Each fix was also taken out of a copy of the fixed RTL. Without the flush discard, reset_phy seed 6 of run.sh and 6 of the 96 reset_phy and first_cycle runs of that set fail on wrong read data. A phy_cmd that is never cleared fails the phy_cmd rule in 7 of the first 17 runs of run.sh. Leaving the response stage on the controller reset passes the first 17 runs of run.sh and all 96 reset_host and first_cycle runs, so that part of the host reset fix is not shown necessary by a run on its own. A copy with neither the flush discard nor the reset of the phy port's read data valid fails 21 of the 48 reset_phy runs and none of the 48 first_cycle runs, so the read data driven in the first phy cycle is not shown to catch a fault.

Revision 2
----------

Revision 2 is a netlist drop of the same block, written to test the replay of an old change list on a resynthesized netlist (cgopt reference, Replay). It has the ports, parameters and bench workload of revision 1, and its constraints but for the host period (Flow and bench), and each kind of change that a drop brings to clock gates occurs in it with several gates. Its top file is blocks/memctl/rtl/memctl_r2.sv, which also defines module memctl, and its file list is blocks/memctl/rtl/files_r2.f. Every other module is shared. The parameters that revision 2 sets on memctl_scheduler (WRITE_SLICE) and memctl_phy_port (WRITE_SLICE, READ_QUALIFIED) default to the structure of revision 1, whose synthesized netlists in the full and reduced configurations are byte-identical to those before revision 2 was added. blocks/memctl/flow/drop.mk and blocks/memctl/flow/reduced_drop.mk are the full and reduced configurations with the revision 2 file list (MEMCTL_FILE_LIST).

Each write response carries a write count in host_rsp_data[15:0], with the other bits zero. The count is the number of write responses of the same ID since the last host link reset, this one included, modulo 65,536, so the first write response of an ID after the reset carries 1. A host or controller reset restarts every count, and a phy reset does not. Read responses are as in revision 1.

=============== ======== ====== ========== =================
Configuration   Revision Cells  Flip-flops Clock gates (ICG)
=============== ======== ====== ========== =================
Full            1        49,280 8,006      501
Full            2        49,717 8,262      513
Reduced         1        11,069 2,714      173
Reduced         2        12,037 2,970      185
=============== ======== ====== ========== =================

The cell counts are those of the flow's synthesis report.

Gate changes
~~~~~~~~~~~~

A bank is added for the write count. It has one 16-bit counter per ID, each with its own gate.

=================================== ===== ===================================================
Added bank                          Gates Enable
=================================== ===== ===================================================
u_write_count.g_id[i].u_count       16    a write response of ID i enters the response FIFO
=================================== ===== ===================================================

The response FIFO and the write buffer are renamed, and so are the top-level nets of the response path (response_* to return_*, buffer_store to write_store). Their registers, gates and enables are otherwise those of revision 1.

============================== ============================ =========== ==========================
Revision 1                     Revision 2                   Gates       Enable
============================== ============================ =========== ==========================
u_response_fifo.g_entry[e]...  u_return_fifo.g_entry[e]...  24 (12)     write into the entry
u_write_buffer.g_slice[s]...   u_write_data.g_slice[s]...   4           SRAM access
============================== ============================ =========== ==========================

Gate counts in parentheses are those of the reduced configuration where it differs. The FIFO's write pointer and synchronized read pointer decide whether the reorder buffer can retire, so the enable cones of ten gates in u_reorder read the renamed registers with their function unchanged: u_retire_pointer, u_response_identity, the four g_response_data gates and the four SRAM gates of u_data.

The read data registers of the phy port take the synchronized phy reset as a qualifier. They are then not clocked in reset, where rdata_valid drops the data anyway.

============================ ===== ===================== ======================================
Changed bank                 Gates Revision 1 enable     Revision 2 enable
============================ ===== ===================== ======================================
u_phy_port.g_rdata[s]        4     phy_rdata_valid       phy_rdata_valid and phy_reset_n
============================ ===== ===================== ======================================

Write data is kept in two 64-bit slices instead of four 32-bit slices, in the controller output register and in the phy port, because all slices of a beat load on the same enable. Slice 0 holds data bits 63 to 0 and slice 1 bits 127 to 64. Note that the registers of slice 1 keep their names for bits 0 to 31 of the slice, which now carry data bits 64 to 95.

============================ =============== ===================== =============================
Removed gates                Gates removed   Enable                Registers now under
============================ =============== ===================== =============================
u_scheduler.g_out_data[2:3]  2               CMD_WR staged, tick 0 g_out_data[1]
u_phy_port.g_wdata[2:3]      2               CMD_WR                g_wdata[1]
============================ =============== ===================== =============================

Apart from these and the slices that take the registers of removed gates, every gate keeps its name, registers and enable function. A compare of the reduced netlists, with every enable cone followed to registers, ports and macro outputs, found exactly the four changed cones and the ten cones with renamed leaves above. cgopt cuts a cone after 200 cells, and 107 of the 153 gates that keep their names have longer cones. Their leaves then include synthesized net names at the cut, which differ between the two netlists although the function does not, so the change list also records their full cones, which the replay compares where the cut cones differ (cgopt reference, Replay).

No depth parameter is raised. A deeper reorder buffer, queue or FIFO widens pointers that reach the enable of nearly every gate (reorder_full is part of accept), so no gate of the block would keep its enable.

Flow and bench
~~~~~~~~~~~~~~

blocks/memctl/constraints/memctl.sdc serves both revisions. It takes the revision from the Tcl variable memctl_revision, which func_r2.sdc and test_r2.sdc set to 2, or else from the environment variable MEMCTL_REVISION, which blocks/memctl/flow/synth.mk exports for the flow (2 with the file list of revision 2), or else 1. It stops with an error when the revision does not match the netlist (the write-count bank is there in revision 2 alone). Revision 2's host period, 949 ps against 950 ps, was chosen from its own placements, as revision 1's was: at 950 ps its start of 49ba50e left 10.2% of the host period, and 949 ps was the longest period within the block's limit of 0.95 ns that left 5 to 10% there (runs/memctl-drop-start.md). The drop configurations are judged and signed off with blocks/memctl/flow/judge_drop.cfg, signoff/memctl_drop.toml and blocks/memctl/design_r2.json, which name revision 2's files, mode files and host period and build the bench with MEMCTL_TB_REVISION=2.

``FILES=blocks/memctl/rtl/files_r2.f blocks/memctl/tb/run.sh`` runs the nineteen plusargs sets on revision 2. The write count is checked against the reference model at every write response, and the reference model restarts its counts at each host or controller reset. All 19 runs pass on each revision at the default periods (runs/memctl-link-handshake-bench.md). A bench built for one revision fails each of the first 17 runs on the other, and two faults planted in a copy of memctl_r2.sv were caught: counts reset by the controller reset alone fail 7 of the first 17 runs (the host reset and first-cycle runs), and counts that also advance on read responses fail all of those 17.
