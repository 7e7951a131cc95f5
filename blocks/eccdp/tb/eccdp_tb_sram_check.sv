`define ECCDP_TB_SRAM0 eccdp_tb.dut.u_mem.u_sram.g_half[0].u_sram
`define ECCDP_TB_SRAM1 eccdp_tb.dut.u_mem.u_sram.g_half[1].u_sram

module eccdp_tb_sram_check;
  import eccdp_tb_pkg::*;

  // SRAM contents as the pins wrote them
  code_t shadow [256];
  bit    shadow_known [256];

  // the scrub engine as the settings copied to the memory domain describe it
  longint   cycle = 0;
  bit [7:0] walk_next = '0;
  bit       copy_enable = 1'b0;
  int       copy_interval = 256;
  longint   copy_cycle = -100;
  bit       spacing_known = 1'b0;
  bit       missing_reported = 1'b0;
  longint   last_scrub_cycle = -1;
  longint   last_host_write_cycle [256];

  bit       writeback_due = 1'b0;
  bit [7:0] writeback_address = '0;
  code_t    writeback_code = '0;

  // a read at the last rising edge, whose data is taken at the falling edge
  bit       read_pending = 1'b0;
  bit       read_scrub = 1'b0;
  bit [7:0] read_address = '0;
  longint   read_serial = -1;
  realtime  read_at = 0;

  // coverage
  longint scrub_reads = 0;
  longint scrub_corrected = 0;
  longint scrub_uncorrectable = 0;
  longint writebacks = 0;
  longint writebacks_cancelled = 0;
  longint host_reads_in_window = 0;
  longint host_writes_before_scrub = 0;
  longint host_writes = 0;
  longint host_reads = 0;
  longint spacing_checked = 0;

  initial
    for (int a = 0; a < 256; a++) begin
      shadow_known[a]          = 1'b0;
      shadow[a]                = '0;
      last_host_write_cycle[a] = -100;
    end

  // Host accesses must reach the SRAM in acceptance order. Requests accepted before a reset
  // may be missing, since a reset discards those not yet selected.
  function automatic longint match_host(input bit write, input bit [7:0] address, input code_t code);
    while (eccdp_tb.sram_requests.size() != 0) begin
      if (eccdp_tb.sram_requests[0].write == write && eccdp_tb.sram_requests[0].address == address
          && (!write || eccdp_tb.sram_requests[0].code == code)) begin
        longint serial;
        serial = eccdp_tb.sram_requests[0].serial;
        void'(eccdp_tb.sram_requests.pop_front());
        return serial;
      end
      if (eccdp_tb.sram_requests[0].serial >= eccdp_tb.host_epoch_first) break;
      void'(eccdp_tb.sram_requests.pop_front());
    end
    return -1;
  endfunction

  function automatic void forget_scrub();
    writeback_due    = 1'b0;
    read_pending     = 1'b0;
    walk_next        = '0;
    copy_enable      = 1'b0;
    spacing_known    = 1'b0;
    last_scrub_cycle = -1;
  endfunction

  // after a reset the bench takes the SRAM contents as its reference
  function automatic void adopt_shadow();
    for (int a = 0; a < 256; a++)
      if (shadow_known[a]) eccdp_tb.store_one(a, shadow[a]);
  endfunction

  always @(negedge eccdp_tb.rst_mem_n) forget_scrub();

  always @(posedge eccdp_tb.clk_mem) begin
    realtime reset_at;
    cycle++;

    // requests selected before the memory end of the link reset asserts still reach the SRAM
    reset_at = eccdp_tb.host_reset_at > eccdp_tb.mem_reset_at ? eccdp_tb.host_reset_at : eccdp_tb.mem_reset_at;
    if ($realtime - reset_at > eccdp_tb.settle_span())
      while (eccdp_tb.sram_requests.size() != 0 && eccdp_tb.sram_requests[0].serial < eccdp_tb.host_epoch_first)
        void'(eccdp_tb.sram_requests.pop_front());

    // Registers start random, so accesses before the first reset write unknown words.
    if (!eccdp_tb.checking) begin
      if (`ECCDP_TB_SRAM0.A_MEN && `ECCDP_TB_SRAM0.A_WEN) shadow_known[`ECCDP_TB_SRAM0.A_ADDR] = 1'b0;
      forget_scrub();

    // The memory reset takes effect at the third memory edge after rst_mem_n falls at the
    // latest, so accesses up to that edge are whole and only update the shadow.
    end else if (!eccdp_tb.rst_mem_n || $realtime - eccdp_tb.mem_reset_at <= 3 * eccdp_tb.mem_slow() + 0.002) begin
      if ((`ECCDP_TB_SRAM0.A_MEN || `ECCDP_TB_SRAM1.A_MEN) && $realtime - eccdp_tb.mem_reset_at > 3 * eccdp_tb.mem_slow() + 0.002)
        eccdp_tb.fail_rule("SRAM accessed after rst_mem_n took effect");
      if (`ECCDP_TB_SRAM0.A_MEN && `ECCDP_TB_SRAM0.A_WEN) begin
        shadow[`ECCDP_TB_SRAM0.A_ADDR]       = {`ECCDP_TB_SRAM1.A_DIN, `ECCDP_TB_SRAM0.A_DIN};
        shadow_known[`ECCDP_TB_SRAM0.A_ADDR] = 1'b1;
      end
      forget_scrub();
    end else begin
      bit       access, write, scrub;
      bit [7:0] address;
      code_t    code;

      // The memory link reset returns the copied settings to theirs at once. A scrub selected
      // just before it still reaches the SRAM at this edge.
      if (!eccdp_tb.dut.mem_link_n) begin
        copy_enable   = 1'b0;
        copy_interval = 256;
        copy_cycle    = cycle;
        spacing_known = 1'b0;
      end

      // settings copied at this edge
      if (eccdp_tb.dut.u_mem.settings_load) begin
        if (!copy_enable || copy_interval != int'(eccdp_tb.dut.settings_interval)) spacing_known = 1'b0;
        copy_enable   = eccdp_tb.dut.settings_scrub;
        copy_interval = int'(eccdp_tb.dut.settings_interval);
        copy_cycle    = cycle;
        if (eccdp_tb.dut.settings_scrub != eccdp_tb.control_scrub
            || eccdp_tb.dut.settings_interval != eccdp_tb.scrub_interval)
          if (eccdp_tb.checking && !eccdp_tb.near_reset(4 * eccdp_tb.host_period))
            eccdp_tb.fail_rule("settings copied to the memory domain differ from the registers written",
                               $sformatf(": scrub %0d interval %0d", eccdp_tb.dut.settings_scrub,
                                         eccdp_tb.dut.settings_interval));
      end

      access  = `ECCDP_TB_SRAM0.A_MEN;
      write   = `ECCDP_TB_SRAM0.A_WEN;
      address = `ECCDP_TB_SRAM0.A_ADDR;
      code    = {`ECCDP_TB_SRAM1.A_DIN, `ECCDP_TB_SRAM0.A_DIN};
      scrub   = 1'b0;
      if (`ECCDP_TB_SRAM1.A_MEN != access || (access && (`ECCDP_TB_SRAM1.A_WEN != write
          || `ECCDP_TB_SRAM1.A_ADDR != address || `ECCDP_TB_SRAM0.A_REN == write || `ECCDP_TB_SRAM1.A_REN == write)))
        eccdp_tb.fail_rule("the two SRAM halves see different accesses");

      if (access && write) begin
        if (writeback_due && address == writeback_address && code == writeback_code) begin
          writebacks++;
          writeback_due = 1'b0;
        end else begin
          longint serial;
          serial = match_host(1'b1, address, code);
          if (serial < 0)
            eccdp_tb.fail_rule("SRAM write that is neither the next host write nor a scrub write-back",
                               $sformatf(": 0x%02h code %032h", address, code));
          host_writes++;
          last_host_write_cycle[address] = cycle;
          if (writeback_due && address == writeback_address) begin
            writebacks_cancelled++;
            writeback_due = 1'b0;
          end
        end
        shadow[address]       = code;
        shadow_known[address] = 1'b1;
      end

      if (access && !write) begin
        scrub = eccdp_tb.dut.u_mem.issue_scrub;
        if (scrub) begin
          scrub_reads++;
          if (!copy_enable && cycle - copy_cycle > 1)
            eccdp_tb.fail_rule("scrub read while the settings in the memory domain have the engine off");
          if (address != walk_next)
            eccdp_tb.fail_rule("scrub read out of walk order", $sformatf(": 0x%02h, expected 0x%02h", address, walk_next));
          if (writeback_due)
            eccdp_tb.fail_rule("scrub read before the previous scrub's write-back",
                               $sformatf(": 0x%02h pending", writeback_address));
          writeback_due = 1'b0;
          if (spacing_known && last_scrub_cycle >= 0) begin
            if (copy_interval >= 8) begin
              spacing_checked++;
              if (cycle - last_scrub_cycle != copy_interval)
                eccdp_tb.fail_rule("scrub reads not SCRUB_INTERVAL memory cycles apart",
                                   $sformatf(": %0d cycles at interval %0d", cycle - last_scrub_cycle, copy_interval));
            end else if (cycle - last_scrub_cycle < copy_interval)
              eccdp_tb.fail_rule("scrub reads closer than SCRUB_INTERVAL memory cycles",
                                 $sformatf(": %0d cycles at interval %0d", cycle - last_scrub_cycle, copy_interval));
          end
          if (cycle - last_host_write_cycle[address] <= 3) host_writes_before_scrub++;
          last_scrub_cycle = cycle;
          spacing_known    = copy_enable;
          missing_reported = 1'b0;
          walk_next        = address + 8'd1;
          read_serial      = -1;
        end else begin
          read_serial = match_host(1'b0, address, '0);
          if (read_serial < 0)
            eccdp_tb.fail_rule("SRAM read that is not the next host read", $sformatf(": 0x%02h", address));
          host_reads++;
          if (writeback_due && address == writeback_address) host_reads_in_window++;
        end
        read_pending = 1'b1;
        read_scrub   = scrub;
        read_address = address;
        read_at      = $realtime;
      end

      // a scrub read is due SCRUB_INTERVAL memory cycles after the previous one
      if (!(access && scrub) && copy_enable && spacing_known && copy_interval >= 8 && last_scrub_cycle >= 0
          && cycle - last_scrub_cycle > copy_interval && !missing_reported && eccdp_tb.checking) begin
        missing_reported = 1'b1;
        eccdp_tb.fail_rule("no scrub read SCRUB_INTERVAL memory cycles after the previous one",
                           $sformatf(": last at memory cycle %0d, interval %0d", last_scrub_cycle, copy_interval));
      end
    end
  end

  always @(negedge eccdp_tb.clk_mem) begin
    if (read_pending && eccdp_tb.rst_mem_n && $realtime - eccdp_tb.mem_reset_at > 3 * eccdp_tb.mem_slow()) begin
      code_t  code;
      data_t  data;
      int     status;

      read_pending = 1'b0;
      code         = {`ECCDP_TB_SRAM1.A_DOUT, `ECCDP_TB_SRAM0.A_DOUT};
      if (shadow_known[read_address] && code != shadow[read_address])
        eccdp_tb.fail_rule("SRAM read returned a word other than the last one written",
                           $sformatf(": 0x%02h read %032h, written %032h", read_address, code, shadow[read_address]));
      shadow[read_address]       = code;
      shadow_known[read_address] = 1'b1;

      if (read_scrub) begin
        decode(code, data, status);
        if (status != STATUS_CLEAN)
          eccdp_tb.add_finding(read_at, read_address, syndrome(code), status == STATUS_UNCORRECTABLE);
        if (status == STATUS_CORRECTED) begin
          scrub_corrected++;
          writeback_due     = 1'b1;
          writeback_address = read_address;
          writeback_code    = corrected_code(code);
        end
        if (status == STATUS_UNCORRECTABLE) scrub_uncorrectable++;
        if (read_address == 8'hff) eccdp_tb.pass_times.push_back(read_at);
      end else if (read_serial >= 0) begin
        eccdp_tb.read_code[read_serial] = code;
      end
    end
  end

  function automatic void summarize();
    $display("SRAM: host writes %0d, host reads %0d, scrub reads %0d (correctable %0d, uncorrectable %0d), write-backs %0d",
             host_writes, host_reads, scrub_reads, scrub_corrected, scrub_uncorrectable, writebacks);
    $display("conflicts: write-backs cancelled by a host write %0d, host reads between scrub read and write-back %0d, host writes just before a scrub read %0d",
             writebacks_cancelled, host_reads_in_window, host_writes_before_scrub);
    $display("scrub spacing checked %0d times", spacing_checked);
  endfunction

endmodule

`undef ECCDP_TB_SRAM0
`undef ECCDP_TB_SRAM1
