eccdp
=====

eccdp is a memory ECC datapath on IHP SG13G2. Host requests of one 120-bit data word arrive on the host clock, are encoded there into 128-bit SECDED code words and cross to the memory clock through an asynchronous FIFO. The memory domain keeps 256 code words in two RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, one for each half of the code word. Read code words cross back unchanged through a second asynchronous FIFO and are decoded and corrected in the host domain, so the crossing FIFOs are covered by the code too. A scrub engine in the memory domain walks the SRAM contents, corrects single errors and writes them back, and counts and logs what it finds. A 32-bit register port on the host clock sets up the scrub engine and the error injection and reads the counters and the log.

Function
--------

Code
~~~~

The code is an odd-weight-column (Hsiao) SECDED code with 120 data bits and 8 check bits. Data bit i has the column H[i], which is the i-th value, in increasing order, of the 8-bit values that have three, five or seven ones. These are exactly 120 values (56 of weight 3, 56 of weight 5 and 8 of weight 7). Check bit j has the column with bit j alone set. Check bit j is the XOR of the data bits whose column has bit j set, so each check bit covers 63 data bits. The code word is {check[7:0], data[119:0]}, data in bits 119 to 0 and the check bits in bits 127 to 120.

The syndrome of a code word is the XOR of the columns of all its set bits, which is the recomputed check bits XOR the stored ones. The 128 columns are exactly the 8-bit values of odd weight, so every odd syndrome names one bit. The syndrome is decoded as follows.

=================== ================= ======================================================
Syndrome            Status            Data returned
=================== ================= ======================================================
zero                clean (0)         the stored data
odd weight          corrected (1)     the stored data with the named bit inverted, which is
                                      the stored data itself when the bit is a check bit
nonzero, even       uncorrectable (2) the stored data unchanged
=================== ================= ======================================================

Every single-bit error is therefore corrected and every double-bit error is flagged. Three or more flipped bits can give any status.

Host requests
~~~~~~~~~~~~~

A request is accepted when host_req_valid and host_req_ready are both high at a rising edge of clk_host. Nothing is taken before that edge, so host_req_valid may fall again before acceptance, which withdraws the request. host_req_ready does not depend on host_req_valid. Requests are carried out in acceptance order, one SRAM access each. A write stores the code word of host_req_data at host_req_addr. A read returns one response, and responses leave in request order, so a read returns the data of the latest write accepted before it. A write has no response. A read of a word that was never written since power-up returns whatever the SRAM holds, with a status that follows from it.

A response is presented on host_rsp_valid with host_rsp_data and host_rsp_status and is held until host_rsp_ready is high at a rising edge of clk_host. The status is 0 for clean, 1 for corrected and 2 for uncorrectable, as in the table above. While host_rsp_ready is low, reads fill the decode pipeline and the response FIFO and then wait at the head of the request FIFO, which blocks the requests behind them, so host_req_ready falls once the request FIFO is full too.

Error injection
~~~~~~~~~~~~~~~

The code word of a write is XORed with the injection masks as it is pushed into the request FIFO, while CONTROL.inject is not 0. INJECT_DATA0 to INJECT_DATA3 hold the mask of the data bits and INJECT_CHECK the mask of the check bits. CONTROL.inject selects the mode: 0 off, 1 for the next write only, 2 (or 3) for every write. Mode 1 falls back to 0 by itself when the masks have been applied to one write. A write takes the mode and masks that stand before the clk_host edge that pushes it, so a register write at that edge applies to later writes only. A CONTROL write at the edge that pushes a mode-1 write sets the mode as written, in place of the fall back to 0. A write accepted before the CONTROL write but still waiting in the request stage is pushed later and takes the masks too. A mask with one bit set makes a word that reads as corrected, and one with two bits set makes a word that reads as uncorrectable. Reads are never altered.

Scrub
~~~~~

When CONTROL.scrub is 1 the scrub engine reads one word every SCRUB_INTERVAL memory cycles, walking the addresses from 0 to 255 and then from 0 again. A scrub read that finds a correctable error writes the corrected code word back to the same address, unless a host write to that address reached the SRAM in the meantime (Conflicts). Every error that the scrub engine finds is counted in SCRUB_COUNTS and, while the log has room, logged in the LOG register with its address, syndrome and kind. A word with an uncorrectable error is left as it is. SCRUB_PASSES counts the completed walks over all 256 words.

Only one scrub is in flight at a time. The next scrub read becomes due SCRUB_INTERVAL memory cycles after the previous one was selected, or when the previous scrub has finished if that is later. A scrub read selected in memory cycle S (Memory pipeline) has finished in cycle S+3, or in S+4 when it writes back, and the next scrub read can be selected in the cycle after, so scrub reads are at least 4 memory cycles apart, or 5 after a write-back. The interval is loaded into the scrub timer when a scrub read is selected, so a changed SCRUB_INTERVAL takes effect only after the count already started has run out, which can take up to 65,535 memory cycles. A scrub takes the SRAM in two cycles at most (the read and the write-back), so with an interval of 8 or more it takes at most a quarter of the SRAM cycles. A walk is counted in SCRUB_PASSES when the scrub of word 255 finishes. Clearing CONTROL.scrub stops the engine after the scrub in flight, and the walk continues from the next address when it is set again.

The SRAM contents are undefined at power-up, so every word should be written before the scrub engine is enabled. Otherwise the scrub counts and the log report whatever the SRAMs held.

Memory pipeline
~~~~~~~~~~~~~~~

The memory domain selects at most one SRAM access per memory cycle, in this order of priority: a scrub write-back, a due scrub read, then the request at the head of the request FIFO. A host read is selected only while the response FIFO has room for it, counting the reads already in the memory pipeline. With the scrub engine idle and the FIFOs neither empty nor full, one host request is served in every memory cycle. An access selected in memory cycle S goes through the stages below.

====== ====================================================================================
Cycle  Stage
====== ====================================================================================
S      selection, the issue register (u_mem.u_issue_*) is loaded at the end of the cycle
S+1    the issue register drives the SRAM inputs, and the SRAMs are clocked at the end
S+2    read data on the SRAM outputs, loaded into u_mem.u_capture_code at the end
S+3    a host read's code word is pushed into the response FIFO. A scrub read is decoded, and
       a correctable word loads the write-back register u_mem.u_writeback_code
S+4    the write-back is selected, ahead of everything else
====== ====================================================================================

On the host side a request is pushed into the request FIFO one host cycle after it was accepted, unless the FIFO is full. A response passes three host registers after the response FIFO (u_host.u_capture, u_host.u_syndrome_code and the output register), the first of which is loaded when the FIFO is popped.

Conflicts
~~~~~~~~~

Requests that meet on one address have the following outcomes.

=============================================== ===============================================================
Case                                            Outcome
=============================================== ===============================================================
host write, then host read of the same word     the read returns the written data (request order)
host read, then host write of the same word     the read returns the data from before the write
host write reaching the SRAM after a scrub read the scrub write-back of that word is cancelled, so the
of the same word and before its write-back      host data is kept. The error is still counted and logged
host read of a word between its scrub read and  the read returns the word as stored, with the error, and
its write-back                                  the host decoder corrects it (status 1)
host write reaching the SRAM before a scrub     the scrub reads the new word
read of the same word
=============================================== ===============================================================

The order of SRAM accesses is the order of their selection. A host write selected in cycles S+1 to S+3 of a scrub read of the same word cancels that scrub's write-back. The selection is not visible at the ports, so a testbench can predict the data of every host read exactly, but not the status of a read of a word with an injected single error, nor the scrub counts, unless it follows the scrub engine inside the block.

Register port
~~~~~~~~~~~~~

A register access is accepted when cfg_valid and cfg_ready are both high at a rising edge of clk_host. Nothing is taken before that edge, so cfg_valid may fall again before acceptance, which withdraws the access. cfg_ready does not depend on cfg_valid, but it does depend on cfg_write and cfg_addr (see below). A write takes cfg_wdata. A read returns its data on cfg_rdata with cfg_rvalid high one clk_host cycle after it was accepted. cfg_rdata is zero when cfg_rvalid is low. cfg_addr is a word index. Bits not listed read as zero and are ignored on writes, as are writes to read-only registers and to unused indices.

===== ================= ==== ================================================================================
Index Register          Type Fields
===== ================= ==== ================================================================================
0     CONTROL           rw   [0] scrub: scrub engine enabled (reset 0). [2:1] inject: injection mode
                             (reset 0, 3 acts as 2). [8] busy (read only): the scrub settings have not yet
                             reached the memory domain
1     SCRUB_INTERVAL    rw   [15:0] memory cycles between scrub reads (reset 256)
2-5   INJECT_DATA0-3    rw   data bits 32k+31 to 32k of the injection mask, INJECT_DATA3 holds bits 119 to
                             96 in [23:0] (reset 0)
6     INJECT_CHECK      rw   [7:0] check bits of the injection mask (reset 0)
7     READ_COUNTS       ro   [15:0] host reads returned corrected, [31:16] host reads returned uncorrectable.
                             A read is counted when its response is loaded into the output register, so a
                             response that a memory-domain reset then drops is counted
8     SCRUB_COUNTS      ro   [15:0] correctable errors found by the scrub, [31:16] uncorrectable errors
                             found by the scrub
9     SCRUB_PASSES      ro   [15:0] completed walks over all words
10    LOG               ro   a read takes the oldest entry. [31] valid, [16] 1 for uncorrectable,
                             [15:8] syndrome, [7:0] address. An empty LOG reads as 0, and nothing is
                             taken
===== ================= ==== ================================================================================

The counters stop at 65,535, except SCRUB_PASSES, which wraps. None of them can be cleared except by reset. The scrub counters and SCRUB_PASSES are kept in the memory domain and reach the register port through synchronizers and one more register in the host domain, so a read shows them as they were three to four host cycles earlier. The log holds LOG_DEPTH entries, and an error found while it is full is counted but not logged.

CONTROL.scrub and SCRUB_INTERVAL are copied to the memory domain by a handshake after each write to either register and after every reset, and CONTROL.busy is 1 until the copy is acknowledged. After a write, busy stays 1 for at most 3 memory cycles and 2 clk_host cycles, and one more cycle of each clock for their phase. Busy is also 1 while either domain is in reset. It falls at most 6 clk_host cycles and 10 memory cycles after rst_mem_n rises, or 9 and 10 after it fell if that is later. After a host reset it falls at most 11 clk_host cycles and 7 memory cycles after rst_host_n rises, or 15 and 11 after it fell if that is later. The bounds after a reset include the clocks' phase, and the one after the fall of rst_host_n holds under the condition given under Resets. While busy is 1 the port does not accept a write to CONTROL or SCRUB_INTERVAL (cfg_ready is low for it). Other accesses are accepted.

Parameters
~~~~~~~~~~

The block runs in two configurations, the reduced one being set by top-level parameter overrides.

================ ====== ======== =============================================================
Parameter        Full   Reduced  Meaning
================ ====== ======== =============================================================
REQUEST_DEPTH    8      4        entries of the request FIFO, a power of two from 2
RESPONSE_DEPTH   8      4        entries of the response FIFO, a power of two from 2
LOG_DEPTH        16     4        entries of the error log, a power of two from 2
BANK_WIDTH       16     16       bits of a wide register stage or FIFO entry under one gate
================ ====== ======== =============================================================

The depths of 8 cover the pointer round trip of each FIFO. A request FIFO entry is seen free by the host about three memory cycles and three host cycles after it was written, about 32 ns at the block's periods (Constraints), and the memory domain takes about five requests in that time, so eight entries keep it busy while the host sends back to back. The response FIFO has the same round trip and also counts the three reads that can be in the memory pipeline.

The synthesized sizes below come from the flow's synth stage (blocks/eccdp/flow/synth.mk: Yosys read_slang, flat, ABC's area script at a target of 4.0 ns, mapped to the slow-corner Liberty), with the reduced configuration passed as VERILOG_TOP_PARAMS (blocks/eccdp/flow/reduced.mk). The cell counts include ABC's buffers (863 in the full configuration) and the two SRAMs.

============== ====== ========== ================= ====== ==================================
Configuration  Cells  Flip-flops Clock gates (ICG) SRAMs  Area (cells and SRAMs)
============== ====== ========== ================= ====== ==================================
Full           12,055 4,000      236               2      467,386 um2, of which SRAMs 186,361
Reduced        8,227  2,704      156               2      378,865 um2
============== ====== ========== ================= ====== ==================================

Flip-flops are about a third of the cells, because the two FIFOs and the pipeline stages hold whole code words while the code itself needs only XOR trees of 64 inputs and 128 syndrome comparators. The full configuration is about half of the 24,000 cells that the project's requirements estimate for this block, and the function was not widened to reach that figure.

Ports
-----

================ ===== ===== ========= =============================================================
Port             Dir   Width Clock     Meaning
================ ===== ===== ========= =============================================================
clk_host         in    1               host clock
rst_host_n       in    1     async     host-domain reset
clk_mem          in    1               memory clock
rst_mem_n        in    1     async     memory-domain reset
test_mode        in    1     static    clocks the memory domain from clk_host, opens the clock gates
host_req_valid   in    1     clk_host  request valid
host_req_ready   out   1     clk_host  request ready
host_req_write   in    1     clk_host  1 for a write, 0 for a read
host_req_addr    in    8     clk_host  word address
host_req_data    in    120   clk_host  write data
host_rsp_valid   out   1     clk_host  response valid
host_rsp_ready   in    1     clk_host  response ready
host_rsp_data    out   120   clk_host  read data, corrected where the status is 1
host_rsp_status  out   2     clk_host  0 clean, 1 corrected, 2 uncorrectable
cfg_valid        in    1     clk_host  register access valid
cfg_ready        out   1     clk_host  register access ready
cfg_write        in    1     clk_host  1 for a write
cfg_addr         in    4     clk_host  register index
cfg_wdata        in    32    clk_host  write data
cfg_rvalid       out   1     clk_host  read data valid, one cycle after the read was accepted
cfg_rdata        out   32    clk_host  read data
================ ===== ===== ========= =============================================================

Every output is driven from a register, except host_req_ready and host_rsp_valid, which are decoded from host-domain registers, and cfg_ready, which also depends on cfg_write and cfg_addr.

Clocks and modes
----------------

clk_host and clk_mem are asynchronous. In test mode (test_mode at 1) the memory domain is clocked by clk_host through the mux u_clocks.u_mem_mux, and every clock gate whose test enable is tied to test_mode is transparent. The mode exists for structural test and timing, and the block's function is not defined in it. test_mode must be held at 0 in functional operation.

The select of u_clocks.u_mem_mux comes from the buffer u_clocks.u_mem_mux_select, so a single pin (its A pin) can carry the case value of test mode. Both cells are instantiated from the kit in blocks/eccdp/rtl/eccdp_cells_sg13g2.sv. After flat synthesis the hierarchy separator is a dot (for example u_clocks.u_mem_mux).

Clock periods
~~~~~~~~~~~~~

The pipeline was designed for a memory clock of 6.0 ns and a host clock of 3.3 ns at the slow corner (1.08 V, 125 C). These were targets for the synthesized netlist before placement. The block's periods are longer. They were set on the placed block, whose paths include wires, repair buffers and the derate, and they are given under Constraints. The figures below are from OpenSTA (sta) on the netlist mapped to the slow-corner Liberty (Parameters), read with the slow-corner Liberty of the cells and the SRAM, with test_mode held at 0, ideal clocks, no wires and the paths from the reset synchronizers left out.

The memory clock is bound by the SRAM read. RM_IHPSG13_1P_256x64_c2_bm_bist gives its data 5.15 ns after A_CLK at the slow corner (5.32 ns with a 0.6 ns clock edge), and the capture register u_mem.u_capture_code takes it with no logic between, with a setup time of 0.20 ns. This left 0.65 ns at the memory target for clock skew and wire, since the SRAM clock passes its own gate. Every other memory-domain path is 3.6 ns or shorter, so the scrub decode (syndrome, classification and write-back enable, 3.3 ns from u_mem.u_capture_code) fits in one stage, and the scrub pipeline is read, capture, decode and write-back. A deeper SRAM (512 words) would take 6.48 ns and was not used for that reason.

The host clock is set by the decode and encode stages. From the capture register to the syndrome register takes 1.77 ns (six XOR levels over 64 inputs), and from the syndrome register to the corrected output 1.46 ns (a syndrome compare and one XOR). In one stage they would take 3.2 ns with setup, which left nothing for wires and the clock tree at the host target, so the decode has three stages (capture from the response FIFO, syndrome, correct). The encoder takes 1.85 ns from the request stage to the FIFO entry and fits in one stage. The worst host-domain paths were the enables of the saturating read counters (2.63 ns, from the counter itself) and CONTROL (2.73 ns from cfg_addr, counting the input budget at the host target), which left about 0.4 ns for the clock tree and wires.

Interface budgets
~~~~~~~~~~~~~~~~~

The block has no interface specification to take budgets from, so the port budgets are assumed. They are fractions of the clk_host period, so they scale with it, and they are listed with the port constraints under Constraints. The input and output budgets together take half of the period. The other half is left to the one path from inputs to outputs, from cfg_write and cfg_addr through a few gates to cfg_ready, since every other output comes from registers alone (Ports). host_rsp_ready reaches the enables of the decode stages and of the response FIFO's read pointer, and host_req_valid the enables of the request stage, so these enables start at the input budget.

Constraints
~~~~~~~~~~~

One file, blocks/eccdp/constraints/eccdp.sdc, holds both modes, and func.sdc and test.sdc select the mode. The periods below are the block's, set from the placed block as described at the end of this section, and they replace the design targets given under Clock periods.

=========== ====================================== ======================================================
Clock       Defined on                             Period
=========== ====================================== ======================================================
clk_host    port clk_host                          4.3 ns, 6.5 ns in test mode
clk_mem     port clk_mem                           6.5 ns
mem_clock   u_clocks.u_mem_mux/X (combinational)   clk_mem in functional mode, clk_host in test mode
=========== ====================================== ======================================================

mem_clock is the one name of the memory domain in both modes, so the crossings keep their bounds in test mode, where both trees grow from clk_host. In functional mode test_mode is held at 0 by case analysis. In test mode only the mux select pin (u_clocks.u_mem_mux_select/A) is held at 1, so the paths from test_mode to the gates' test enables stay timed. test_mode is set before the test clocks start and held, so in test mode it is bounded from the port like the resets.

In test mode the tester runs clk_host at the memory period, and the memory domain, the SRAM read included, is timed at that period. At the host period the start of 2be6345 would miss by 1.70 ns on the scrub decode from u_mem.u_capture_code and by 1.45 ns on the SRAM read.

Every crossing between clk_host and mem_clock passes a synchronizer, a Gray-coded FIFO pointer or the settings handshake, so only its delay is bounded, by the shorter period (set_max_delay -ignore_clock_latency of 4.3 ns, with hold not checked). The FIFO storage read in the other domain and the resets that cross, which are all registers of one domain caught by a synchronizer of the other (Resets), fall under the same bound. Setup uncertainty is 0.1 ns and hold uncertainty 0.03 ns on every clock. Every delay is derated by 5% (0.95 early, 1.05 late, cell and net delays). The SRAM has slow and fast views, so it gets no extra derate.

The fanout limit is the Liberty's 8, set on the design. The kit's SRAM Liberty states the max_capacitance of A_DOUT as 6.4e-14 in pF units, which no load meets, so the SDC sets 0.3 pF, the limit of the x1 cells, on the design, and sign-off holds A_DOUT to it. The flow reads run-time copies of the SRAM Liberty that limit A_DOUT to 0.064 pF, the largest load of its delay tables.

The port budgets follow Interface budgets. Their figures are assumed, since the block has no interface specification, and are marked so in the table. The host inputs are host_req_valid, host_req_write, host_req_addr, host_req_data, host_rsp_ready, cfg_valid, cfg_write, cfg_addr and cfg_wdata, and every output is a host output. Input and output delays count from clk_host at the registers' mean arrival, and in test mode they scale with the 6.5 ns period.

=================================== ============================================================ ===============
Ports                               Budget                                                       At 4.3 ns
=================================== ============================================================ ===============
host inputs                         valid 25% of the period after the edge (assumed)             1.075 ns
                                    held 10% of the period after the edge (assumed)              0.43 ns
host outputs                        valid 25% of the period before the next edge (assumed)       1.075 ns
                                    no hold time (assumed)                                       0
cfg_write and cfg_addr to cfg_ready what the two budgets leave                                   2.15 ns
rst_host_n, rst_mem_n               asynchronous, bounded from the port                          4.3 ns
test_mode                           static in test mode, bounded from the port                   4.3 ns
all inputs                          driven by sg13g2_buf_4 (assumed)
all outputs                         loaded with 10 fF (assumed)
=================================== ============================================================ ===============

The periods were set on placements of the RTL of 237f91f (slow corner, placement parasitics, ideal clocks, with the derate), where the worst setup slack must lie between 5% and 10% of each period. Six placements at host periods of 4.1 to 4.3 ns and memory periods of 6.4 to 6.6 ns left the worst host slack between 0.07 and 0.40 ns and the worst memory slack between 0.37 and 0.86 ns. Two of them met the band for both clocks, and the periods were taken from the one nearer its middle (runs/eccdp-start.md).

The start of 2be6345, timed in the same way (runs/reset-mend-baselines.md), leaves 0.497 ns (7.6%) at 6.5 ns on the memory clock, on the scrub decode from u_mem.u_capture_code to u_mem.u_writeback_code, and 0.340 ns (7.9%) at 4.3 ns on the host clock, from the response FIFO's read pointer to u_host.u_capture. The SRAM read leaves 0.750 ns: A_DOUT follows A_CLK by 5.44 ns with the derate, and with the setup time of 0.21 ns and the uncertainty the path to u_mem.u_capture_code takes 5.75 ns. From cfg_addr, after the input budget of 1.075 ns, the address decode and the read multiplexer take 2.34 ns to u_host.u_read_data, which leaves 0.579 ns. In test mode the same start leaves 0.497 ns on the memory domain, 1.93 ns on clk_host and 0.89 ns under the crossing and test_mode bounds.

Clock gating
------------

Every gate is an instance of eccdp_clock_gate, which contains one sg13g2_slgcp_1 (u_icg) with its test enable (SCE) on test_mode, except the gates of u_mem.u_capture_code. Wide stages and FIFO entries are split into banks of BANK_WIDTH bits, and each bank has its own gate, even where banks share an enable. The table lists the gates of the full configuration.

================================================= ===== =====================================================
Register bank                                     Gates Enable
================================================= ===== =====================================================
request FIFO entries (137 bits, 9 banks each)     72    push into the entry
response FIFO entries (128 bits, 8 banks each)    64    push into the entry
log FIFO entries (17 bits)                        16    push into the entry
u_host.u_stage_address, u_stage_data              9     request accepted (data: a write accepted)
u_host.u_capture, u_syndrome_code, u_output_data  24    load of the stage, which depends on host_rsp_ready
u_host.u_syndrome_value, u_output_status          2     load of the stage
u_host register port (control, interval, inject)  7     register write, or inject mode 1 used (CONTROL)
u_host.u_read_data                                1     read accepted, or data returned (cleared)
u_host.u_read_corrected, u_read_uncorrectable     2     counted event and the counter below its maximum
u_host.u_scrub_* (scrub counter copies)           3     synchronized Gray value differs from the copy
u_mem.u_settings                                  1     settings toggle seen
u_mem.u_issue_address, u_issue_code               9     selection (code: write-back or host write)
u_mem.u_read_address, u_capture_address           2     a read entering the stage
u_mem.u_capture_code                              8     a read entering the stage, test enable tied low
u_mem.u_writeback_code, u_writeback_address       9     correctable error found by a scrub, not cancelled
u_mem.u_scrub_address                             1     scrub finished
u_mem.u_scrub_timer                               1     scrub read selected, or timer nonzero
u_mem.u_corrected_count, u_uncorrectable_count,   3     counted event and the counter below its maximum
u_passes_count                                          (passes: scrub of word 255 finished)
u_mem.u_sram.g_half[h].u_gate (SRAM A_CLK)        2     SRAM access (issue stage valid)
================================================= ===== =====================================================

The counters, the scrub timer and the scrub counter copies take part of their gate enable from the registers behind the same gate. u_mem.u_issue_code drives and u_mem.u_capture_code takes the data pins of both SRAMs, which span 763 um of each macro's bottom edge, so their banks spread across the block. The response FIFO entries and u_mem.u_writeback_code load from u_mem.u_capture_code and spread with it. The write-back enable is decoded from the syndrome of u_mem.u_capture_code, and the host stage enables come from host_rsp_ready through the ready chain of three stages.

The banks of u_mem.u_capture_code have their test enable tied to 0, because the SRAMs are outside any scan chain and their outputs are unknown to a test pattern. In test mode these banks keep their functional gating and load the SRAM outputs only after a read, which a pattern can keep out by holding the read stage invalid. u_mem.u_capture_address, on the same enable, has its test enable on test_mode, and the two behave alike in functional mode only. Valid bits, the pipeline control, the FIFO pointers, the scrub state, the synchronizers and the reset synchronizers are not gated.

Each SRAM clock gate drives its macro's A_CLK, which is in the middle of the bottom edge, alone. The kit has no stronger gate than sg13g2_slgcp_1, whose output at the slow corner reaches the pin's transition limit of 0.595 ns at a load of 93 fF. With the pin's 3.8 fF this leaves about 600 um of clock wire at the platform's clock-wire capacitance (0.145 fF/um), so the gate must be placed near the pin, and the flow may neither size it nor buffer its output.

Memories
--------

The two SRAMs are RM_IHPSG13_1P_256x64_c2_bm_bist macros (256 words of 64 bits, 118.78 by 784.48 um each), clocked from the memory clock through their gates.

=============================== ======================= ======= ===========
Instance                        Contents                Address Clock
=============================== ======================= ======= ===========
u_mem.u_sram.g_half[0].u_sram   code word bits 63-0     word    gated
u_mem.u_sram.g_half[1].u_sram   code word bits 127-64   word    gated
=============================== ======================= ======= ===========

A_MEN is the issue stage's valid bit, A_WEN its write bit and A_REN its inverse, so no access is a write-through. Every write is a full word (A_BM all ones). A_DLY is tied to 1, as the macro's datasheet recommends. The BIST port is tied off (A_BIST_EN at 0). The read data is held on A_DOUT until the next read, and the capture register takes it in the cycle after the access.

For simulation, the kit's model (the platform's Verilog file of the macro with the define FUNCTIONAL and $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v) starts with unknown contents, which is why every word must be written before it is read or scrubbed.

Resets
------

Each reset port is caught by the first flip-flop of a reset synchronizer in its own domain, which the port clears asynchronously, and two plain flip-flops follow it. The domain reset asserts at the second clock edge after the port falls and is released at the third edge after it rises, one edge later in either case when the port changes just before an edge. It changes only at clock edges of its own domain, so every register that it clears changes just after an edge like any other register of the domain. A pulse of any length that clears the first flip-flop is kept, so the ports need no minimum pulse beyond the reset pulse width of that flip-flop's cell. The clock of a domain must run for its reset to assert, and the testbench runs both clocks through every reset.

The request FIFO, the response FIFO, the log and the scrub-settings handshake are held in reset by the link resets, which have one end in each domain. The scrub counters' synchronizers and host-side copies are reset by the memory reset synchronized to clk_host, so they keep counting through a host reset.

============================== ============ ===========================================================
Synchronizer                   Clock        Input
============================== ============ ===========================================================
u_host_reset_sync              clk_host     rst_host_n
u_mem_reset_sync               memory clock rst_mem_n
u_count_reset_sync             clk_host     the memory reset
u_mem_link_sync                memory clock the memory reset, the host reset or link_hold (memory end)
u_host_link_sync               clk_host     the memory reset or the memory end (host end)
============================== ============ ===========================================================

Link reset handshake
~~~~~~~~~~~~~~~~~~~~

The memory end (u_mem_link_sync, a register of the memory clock) asserts at the edge after the memory reset asserts, or at the second memory edge after the host reset or link_hold falls. It is released only when its request has been gone for three memory edges and it has seen the host end in reset through a two-flop synchronizer, counting only a sample taken while it was itself already in reset. The host end is a reset synchronizer whose input is the memory reset and the memory end, so it asserts only after one of them has, and it is released at the third clk_host edge after the memory end.

A host reset closes the request, response and register ports and sets link_hold at the next clk_host edge. link_hold keeps the ports closed and the memory end's request raised until the handshake ends, and the scrub settings are left as they are until then. The host raises link_query once it sees link_ack low. The memory domain answers with link_ack while it sees the query and its end is in reset. When the host sees link_ack, the host end is in reset and the host reset has been released, it clears link_hold and link_query in one edge, and at that edge it clears CONTROL and SCRUB_INTERVAL and opens the ports again. Each of link_query and link_ack crosses through a two-flop synchronizer.

The handshake cannot deadlock. The memory end asserts on every request, a host reset of any length included, because its synchronizer catches the request asynchronously. The host end then asserts, since its input follows the memory end, and stays in reset until the memory end has been released. So the memory end sees it in reset and is released once its request is gone. In a host reset the request is gone once link_hold falls, and link_ack rises because the memory end is in reset and held there by link_hold. The host end is released after the memory end, as its input has then risen.

The two ends are always in reset together at some instant, for any clock ratio and pulse length. The memory end is released only after a sample in which both ends were in reset, and the host end cannot leave reset before the memory end does. Both ends therefore restart their pointers together. The end that asserts first changes its pointers while the other end still runs, and the other end acts on that change only where it is harmless. After a memory reset the host end asserts at the second clk_host edge after the memory reset asserts, or the third when it asserts just before an edge, while a pointer that the memory domain changes after that reaches the host logic one edge later in either case. After a host reset the host ports are closed by link_hold, and whatever the host side takes from the memory end's pointers is discarded by its own reset.

The scrub settings reach the memory domain as qualified data, so a host reset must not change them while the memory domain may load them. It clears them only when link_ack shows that the memory end is in reset, and the memory end stays in reset for three more memory edges, after which the settings are stable.

Latencies
~~~~~~~~~

The bounds below count from the edge of the port, in cycles of clk_host (h) and of the memory clock (m), and include the clocks' phase. Where a row gives two bounds, the later one holds. The bounds after the fall of rst_host_n hold when it falls at least 4 memory cycles after cfg_ready rose again after the previous host reset.

======================================== ================================ ================================
Event                                    rst_host_n                       rst_mem_n
======================================== ================================ ================================
domain reset asserted                    3h after the fall                3m after the fall
last SRAM access                         3h + 4m after the fall           3m after the fall
host_req_ready and host_rsp_valid low    3h after the fall                3m + 3h after the fall
cfg_ready and cfg_rvalid low             3h after the fall                not affected
cfg_ready high again                     5h after the rise,               not affected
                                         9h + 4m after the fall
host_req_ready high again                9h + 4m after the rise,          4h + 7m after the rise,
                                         13h + 8m after the fall          7h + 7m after the fall
======================================== ================================ ================================

Until a reset takes effect the ports work as usual. A request accepted after the fall of the port but before the reset reaches the port is discarded with the others, and a register write accepted then, before a host reset, is undone by it. Responses and register read data presented meanwhile are true.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

While the host end of the link reset is asserted, host_req_ready and host_rsp_valid are low, a read of LOG returns an empty entry, and CONTROL.busy is 1. The scrub settings of the memory domain are reset by its end of the link reset. The SRAM contents are kept through every reset. The SRAM enables change only at memory clock edges, so every access is whole and no word is left with a mixed content.

=========== ==========================================================================================
Reset alone Behavior
=========== ==========================================================================================
rst_host_n  The registers of the register port return to their reset values and the read counters
            are cleared. The scrub settings in the memory domain return to theirs when the memory end
            of the link reset asserts, so the scrub engine stops after the scrub in flight. Requests
            that the memory domain has not selected by then are discarded, with those in the host
            domain, and responses not yet accepted by the host are dropped. A request that the memory
            domain had already selected is still carried out, but a read gives no response. The log
            is emptied. The scrub counters and SCRUB_PASSES keep counting.
rst_mem_n   The memory domain stops. Requests in the host domain and in both FIFOs are discarded, and
            responses not yet accepted by the host are dropped. A scrub in flight is abandoned, the
            scrub address returns to 0 and the scrub counters, SCRUB_PASSES and the log are cleared.
            The register port keeps its settings, which are copied again to the memory domain after
            the reset, so scrubbing resumes if it was enabled. The read counters keep their values,
            and a response dropped in the edge at which the host end asserts may already have been
            counted.
=========== ==========================================================================================

A request is accepted again from the first clk_host cycle in which host_req_ready is high after the reset, and that request is carried out normally.

Registers of another reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every reset is a register of its own domain, so a register that one reset clears and another register of the same clock takes from it changes just after an edge, and the receiver takes the new value at the next edge. The registers that a reset clears and that reach a register of the other clock are these, each safe for the reason given.

======================================================= =======================================================
Registers                                               Reason
======================================================= =======================================================
FIFO pointers (Gray), settings handshake toggles        they reach the other domain only through two-flop
                                                        synchronizers, and a change made by the end that asserts
                                                        first is discarded by the other (Link reset handshake)
scrub counters (Gray), cleared by the memory reset      they reach clk_host through two-flop synchronizers, and
                                                        u_count_reset_sync asserts no later than the cleared
                                                        value can leave them
CONTROL.scrub and SCRUB_INTERVAL                        read by u_mem.u_settings as qualified data, and cleared
                                                        by a host reset only while the memory end is held in reset
host reset, memory reset, link_hold, memory end         they reach the other domain only at the first flip-flop
                                                        of a reset synchronizer
link_query, link_ack, host end                          they reach the other domain only through two-flop
                                                        synchronizers
======================================================= =======================================================

Clock-domain crossings
----------------------

All crossings between clk_host and the memory clock are listed below. Every synchronizer has two flip-flop stages with no logic between them.

===================================== ================ ==========================================================
Instance                              Direction        Carries
===================================== ================ ==========================================================
u_request_fifo                        host to memory   request kind, address and code word, Gray pointers
u_response_fifo                       memory to host   read code words, Gray pointers
u_log_fifo                            memory to host   log entries, Gray pointers
u_mem.u_settings_request_sync         host to memory   toggle of the scrub settings handshake
u_host.u_settings_acknowledge_sync    memory to host   its acknowledgement
u_host.u_corrected_count_sync,        memory to host   scrub counters and SCRUB_PASSES, Gray coded
u_uncorrectable_count_sync,
u_passes_count_sync
u_link_query_sync                     host to memory   link_query of the link reset handshake
u_link_ack_sync                       memory to host   link_ack
u_mem_link_sync.u_other_sync          host to memory   the host end of the link reset
u_mem_link_sync.meta                  host to memory   the host reset and link_hold, caught asynchronously
u_host_link_sync.meta                 memory to host   the memory reset and the memory end, caught asynchronously
u_count_reset_sync.meta               memory to host   the memory reset, caught asynchronously
===================================== ================ ==========================================================

FIFO storage is written in the source domain and read through a multiplexer in the destination domain, after the pointer that covers it has been synchronized. The scrub settings (CONTROL.scrub in u_host.u_control and u_host.u_interval) are loaded into u_mem.u_settings only in the cycle after the synchronized toggle has changed, at least two memory cycles after the host domain last changed them, and the host does not change them again before the acknowledgement returns. The scrub counters change by one step at a time in Gray code and are held at their maximum, so a synchronized value is always one that the counter held. A memory reset moves them to zero in one step, which a synchronizer can take mixed for one sample, so the host side takes a new value only once two successive samples agree. The synchronizers of the FIFOs and of the settings handshake are reset by the link reset of their own domain. The scrub counters' synchronizers and their host-side copies are reset by u_count_reset_sync. The synchronizers of the link reset handshake have no reset.
