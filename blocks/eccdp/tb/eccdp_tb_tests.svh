  // error masks: single, double and triple errors in data, check bits or both
  function automatic code_t error_mask(input int kind);
    case (kind)
      0: return random_mask(1, 0);
      1: return random_mask(1, 1);
      2: return random_mask(2, 0);
      3: return random_mask(1, 0) | random_mask(1, 1);
      4: return random_mask(2, 1);
      5: return random_mask(3, 0);
      default: return random_mask(1 + $urandom % 3, 2);
    endcase
  endfunction

  task automatic wait_accepted(input longint count);
    while (accepted < count) @(negedge clk_host);
  endtask

  task automatic scrub_on(input int interval);
    wait_settings();
    reg_write(REG_SCRUB_INTERVAL, 32'(interval));
    wait_settings();
    set_control(1'b1, control_inject);
    wait_settings();
  endtask

  task automatic scrub_off();
    wait_settings();
    set_control(1'b0, control_inject);
    wait_settings();
    wait_mem(48);
  endtask

  task automatic set_injection(input int mode, input code_t mask);
    quiesce();
    set_masks(mask);
    wait_settings();
    set_control(control_scrub, mode);
    resume();
  endtask

  // every word read back with the scrub engine off, so the result is exact
  task automatic check_all_words();
    logic [31:0] value;
    quiesce();
    if (control_scrub) scrub_off();
    if (control_inject != 0) begin
      wait_settings();
      set_control(1'b0, 0);
    end
    resume();
    read_range(0, 255);
    wait_host(8);
    reg_read(REG_READ_COUNTS, value);
  endtask

  task automatic pulse_reset(input string domain, input int host_length);
    @(negedge clk_host);
    assert_reset(domain);
    wait_host(host_length);
    release_reset(domain);
  endtask

  // after a host reset the registers are at their reset values again
  task automatic restore_settings(input int interval, input int inject, input code_t mask);
    while (!ready_seen_after_reset || in_reset()) @(negedge clk_host);
    quiesce();
    if (inject != 0) set_masks(mask);
    wait_settings();
    reg_write(REG_SCRUB_INTERVAL, 32'(interval));
    wait_settings();
    set_control(1'b1, inject);
    resume();
  endtask

  // workload for power: scrubbing at interval 64, 60% reads, one error in a sixth of the
  // writes, two in another sixth
  task automatic test_workload(input int count);
    fill(0, 255, '0);
    scrub_on(64);
    poll_enable  = 1'b1;
    poll_gap     = 16;
    read_percent = 60;
    gap_percent  = 30;
    ready_percent = 95;
    traffic(count / 3);
    set_injection(2, error_mask(0));
    traffic(count / 6);
    set_injection(2, error_mask(3));
    traffic(count / 6);
    set_injection(0, '0);
    traffic(count / 3);
    poll_enable = 1'b0;
    check_all_words();
  endtask

  // every error class in data and check bits, with the scrub engine off so that each read
  // returns the class's status
  task automatic test_code(input int count);
    logic [31:0] value;
    int          rounds;

    write_class = STATUS_CLEAN;
    fill(0, 255, '0);
    poll_enable   = 1'b1;
    poll_gap      = 8;
    ready_percent = 70;
    rounds        = count / 40 + 1;
    for (int round = 0; round < rounds; round++) begin
      for (int kind = 0; kind < 7; kind++) begin
        code_t mask;
        int    flips;
        mask        = error_mask(kind);
        flips       = $countones(mask);
        set_injection(2, mask);
        write_class = flips == 1 ? STATUS_CORRECTED : flips == 2 ? STATUS_UNCORRECTABLE : -1;
        repeat (3) send(1'b1, $urandom % 256, {$urandom, $urandom, $urandom, $urandom} >> 8);
        set_injection(0, '0);
        write_class = STATUS_CLEAN;
        send(1'b1, $urandom % 256, {$urandom, $urandom, $urandom, $urandom} >> 8);
        repeat (3) send(1'b0, $urandom % 256, '0);
      end
    end
    write_class = -1;
    poll_enable = 1'b0;
    check_all_words();

    reg_read(REG_READ_COUNTS, value);
    if (value != {count16(responses_by_status[STATUS_UNCORRECTABLE]), count16(responses_by_status[STATUS_CORRECTED])})
      fail($sformatf("READ_COUNTS 0x%08h after %0d corrected and %0d uncorrectable responses", value,
                     responses_by_status[STATUS_CORRECTED], responses_by_status[STATUS_UNCORRECTABLE]));
    for (int status = 0; status < 3; status++)
      if (class_checked[status] == 0) fail($sformatf("no read of a word whose error class gives status %0d", status));
  endtask

  // random phases of scrubbing, injection and traffic
  task automatic test_random(input int count);
    fill(0, 255, '0);
    poll_enable = 1'b1;
    poll_gap    = 4 + $urandom % 8;
    for (int phase = 0; phase < 8; phase++) begin
      int mode;
      read_percent  = 20 + $urandom % 60;
      gap_percent   = $urandom % 50;
      ready_percent = 30 + $urandom % 71;
      address_low   = $urandom % 2 ? 0 : $urandom % 200;
      address_high  = address_low + $urandom % (256 - address_low);
      hot_percent   = $urandom % 80;
      mode          = $urandom % 4;
      if ($urandom % 3 != 0) begin
        if (!control_scrub) scrub_on($urandom % 2 ? 8 + $urandom % 24 : $urandom % 8);
      end else if (control_scrub) scrub_off();
      set_injection(mode, error_mask($urandom % 7));
      if ($urandom % 2) plant($urandom % 256, error_mask($urandom % 7));
      traffic(count / 8);
    end
    poll_enable = 1'b0;
    address_low  = 0;
    address_high = 255;
    check_all_words();
  endtask

  task automatic test_registers();
    logic [31:0] value, written;
    int          stalls_before;

    // reset values and unused indices
    wait_settings();
    for (int index = 0; index < 16; index++) reg_read(index, value);

    // read and write fields, then read-only and unused indices
    for (int round = 0; round < 4; round++) begin
      for (int index = 1; index < 7; index++) begin
        written = $urandom;
        if (index == REG_SCRUB_INTERVAL) wait_settings();
        reg_write(index, written);
        reg_read(index, value);
      end
      for (int index = 7; index < 16; index++) begin
        reg_write(index, $urandom);
        reg_read(index, value);
      end
      wait_settings();
      reg_write(REG_CONTROL, {$urandom} & 32'hffff_fff8 | 32'(round % 2));
      reg_read(REG_CONTROL, value);
    end
    wait_settings();
    set_control(1'b0, 0);

    // busy holds off the next settings write only
    wait_settings();
    stalls_before = register_stalls;
    reg_write(REG_SCRUB_INTERVAL, 32'd300);
    reg_write(REG_CONTROL, 32'd0);
    if (register_stalls == stalls_before) fail("a settings write right after another was not held off");
    reg_write(REG_SCRUB_INTERVAL, 32'd40);
    reg_read(REG_CONTROL, value);
    if (!value[8]) fail("CONTROL.busy low right after a settings write");
    reg_read(REG_INJECT_CHECK, value);
    wait_settings();

    // injection modes: 1 once, 2 and 3 for every write, reads never altered
    fill(0, 15, '0);
    quiesce();
    set_masks(random_mask(1, 0));
    set_control(1'b0, 1);
    resume();
    read_range(0, 3);
    send(1'b1, 4, {$urandom, $urandom, $urandom, $urandom} >> 8);
    send(1'b1, 5, {$urandom, $urandom, $urandom, $urandom} >> 8);
    read_range(4, 5);
    reg_read(REG_CONTROL, value);
    quiesce();
    set_masks({8'b0000_0101, 120'd0});
    set_control(1'b0, 3);
    resume();
    send(1'b1, 6, {$urandom, $urandom, $urandom, $urandom} >> 8);
    send(1'b1, 7, {$urandom, $urandom, $urandom, $urandom} >> 8);
    read_range(6, 7);
    reg_read(REG_CONTROL, value);
    quiesce();
    set_control(1'b0, 2);
    resume();
    read_range(0, 7);
    quiesce();
    set_control(1'b0, 0);
    resume();
    wait_host(8);
    reg_read(REG_READ_COUNTS, value);
    if (value != {16'd4, 16'd2}) fail($sformatf("READ_COUNTS 0x%08h after two corrected and four uncorrectable reads", value));
  endtask

  // planted errors found, written back and logged over two walks
  task automatic test_scrub(input int count);
    logic [31:0] value;
    int          interval, entries, passes, expected_passes;
    longint      found_corrected, found_uncorrectable;
    realtime     pass_seen [$];
    code_t       content [256];
    int          planted;

    fill(0, 255, '0);
    empty_log(entries);
    if (entries != 0) fail($sformatf("%0d log entries before any scrub", entries));

    // addresses 0 to 31 stay clean, so the partial walk after the stop finds nothing
    planted = 0;
    for (int a = 32; a < 256; a++)
      if ($urandom % 4 == 0) begin
        plant(a, error_mask($urandom % 7));
        planted++;
      end
    fill(200, 207, error_mask(2));

    // expected findings of two walks
    for (int a = 0; a < 256; a++) content[a] = stored[a][0];
    log_expected.delete();
    found_corrected     = 0;
    found_uncorrectable = 0;
    expected_passes     = 2;
    for (int pass = 0; pass < expected_passes; pass++)
      for (int a = 0; a < 256; a++) begin
        int status;
        status = code_status(content[a]);
        if (status != STATUS_CLEAN && log_expected.size() < LOG_DEPTH)
          log_expected.push_back({1'b1, 14'd0, status == STATUS_UNCORRECTABLE, syndrome(content[a]), 8'(a)});
        if (status == STATUS_CORRECTED) found_corrected++;
        if (status == STATUS_UNCORRECTABLE) found_uncorrectable++;
        content[a] = corrected_code(content[a]);
      end
    log_expected.push_back('0);

    interval = 8 + $urandom % 9;
    scrub_on(interval);
    passes = 0;
    while (passes < expected_passes) begin
      reg_read(REG_SCRUB_PASSES, value);
      if (value[15:0] != passes) begin
        passes = value[15:0];
        pass_seen.push_back($realtime);
      end
    end
    scrub_off();

    // a walk takes 256 scrub intervals
    if (pass_seen.size() >= 2) begin
      realtime measured, wanted;
      measured = pass_seen[pass_seen.size()-1] - pass_seen[pass_seen.size()-2];
      wanted   = 256 * interval * mem_period;
      $display("walk at interval %0d: %0.1f ns between pass counts, %0.1f ns expected", interval, measured, wanted);
      if (measured < wanted * 0.99 - 8 * host_period || measured > wanted * 1.01 + 8 * host_period)
        fail($sformatf("a walk over 256 words at SCRUB_INTERVAL %0d took %0.1f ns, %0.1f ns expected (%0.2f intervals a word)",
                       interval, measured, wanted, measured / (256 * mem_period)));
    end

    reg_read(REG_SCRUB_PASSES, value);
    if (value != expected_passes) fail($sformatf("SCRUB_PASSES %0d after stopping in the third walk", value));
    reg_read(REG_SCRUB_COUNTS, value);
    if (value != {count16(found_uncorrectable), count16(found_corrected)})
      fail($sformatf("SCRUB_COUNTS %0d corrected, %0d uncorrectable, expected %0d and %0d", value[15:0], value[31:16],
                     found_corrected, found_uncorrectable));
    $display("scrub: %0d words planted, %0d correctable and %0d uncorrectable findings in two walks", planted + 8,
             found_corrected, found_uncorrectable);

    // the log kept the first findings, then was full
    log_directed = 1'b1;
    for (int k = 0; k <= LOG_DEPTH; k++) reg_read(REG_LOG, value);
    log_directed = 1'b0;
    while (log_next < findings.size()) log_next++;

    // corrected words were written back
    for (int a = 0; a < 256; a++) store_one(a, content[a]);
    scrub_possible_at = -1.0e9;
    read_range(0, 255);

    // the walk continues where it stopped, across disable and enable, with every word
    // uncorrectable and the log read faster than it fills
    fill(0, 255, error_mask(4));
    interval = int'(8 * host_period / mem_period) + 8;
    scrub_on(interval);
    begin
      int last_address, taken;
      last_address = -1;
      taken        = 0;
      while (taken < 320) begin
        reg_read(REG_LOG, value);
        if (value[31]) begin
          int address;
          address = value[7:0];
          if (last_address >= 0 && address != (last_address + 1) % 256)
            fail($sformatf("scrub walk went from 0x%02h to 0x%02h", last_address, address));
          if (!value[16] || value[15:8] != syndrome(stored[address][0]))
            fail($sformatf("LOG entry 0x%08h for 0x%02h, syndrome 0x%02h expected", value, address,
                           syndrome(stored[address][0])));
          last_address = address;
          taken++;
          if (taken % 80 == 0) begin
            scrub_off();
            wait_host($urandom % 64);
            scrub_on(interval);
          end
        end
      end
    end
    scrub_off();
    empty_log(entries);

    // traffic while scrubbing, with the counts and log checked by the SRAM check
    fill(0, 255, '0);
    poll_enable = 1'b1;
    poll_gap    = 3;
    scrub_on(8);
    set_injection(2, error_mask(0));
    traffic(count / 3);
    set_injection(2, error_mask(4));
    traffic(count / 3);
    poll_enable = 1'b0;
    check_all_words();
  endtask

  // requests meeting the scrub engine on one word
  task automatic test_conflicts(input int count);
    fill(0, 255, '0);
    poll_enable   = 1'b1;
    poll_gap      = 5;
    aim_at_scrub  = 1'b1;
    read_percent  = 45;
    gap_percent   = 5;
    ready_percent = 90;
    if (!INTERNAL) begin
      address_low  = 0;
      address_high = 15;
    end
    set_injection(2, error_mask(0));
    scrub_on(8);
    traffic(count / 2);
    scrub_on(2 + $urandom % 5);
    set_injection(2, error_mask(1));
    traffic(count / 2);
    aim_at_scrub = 1'b0;
    poll_enable  = 1'b0;
    address_low  = 0;
    address_high = 255;
    check_all_words();
`ifdef ECCDP_TB_INTERNAL
    if (u_sram_check.writebacks_cancelled == 0) fail("no host write reached the SRAM between a scrub read and its write-back");
    if (u_sram_check.host_reads_in_window == 0) fail("no host read reached the SRAM between a scrub read and its write-back");
    if (u_sram_check.host_writes_before_scrub == 0) fail("no host write reached the SRAM just before a scrub read of its word");
`endif
  endtask

  // response back-pressure
  task automatic test_stalls(input int count);
    longint start_count;
    int     quiet;

    fill(0, 255, '0);
    scrub_on(16);

    // writes need no response room
    ready_force  = 0;
    read_percent = 0;
    gap_percent  = 0;
    start_count  = accepted;
    issue_limit += 4 * REQUEST_DEPTH + 16;
    quiet        = 0;
    while ((issued < issue_limit || host_req_valid) && quiet < 2000) begin
      @(negedge clk_host);
      quiet++;
    end
    if (quiet >= 2000) fail($sformatf("only %0d writes accepted while host_rsp_ready was low", accepted - start_count));

    // reads stop only once the response FIFO and the decode pipeline are full
    read_percent = 100;
    start_count  = accepted;
    issue_limit += 1000;
    quiet        = 0;
    while (quiet < 200) begin
      @(negedge clk_host);
      quiet = host_req_ready ? 0 : quiet + 1;
    end
    $display("stalls: %0d reads accepted with host_rsp_ready low", accepted - start_count);
    if (accepted - start_count < RESPONSE_DEPTH + 1)
      fail($sformatf("the request port stopped after %0d reads with host_rsp_ready low", accepted - start_count));
    issue_limit = issued;
    ready_force = -1;
    ready_percent = 50;
    drain();

    read_percent  = 50;
    gap_percent   = 60;
    ready_percent = 35;
    traffic(count / 3);
    ready_percent = 5;
    traffic(count / 3);
    gap_percent   = 0;
    ready_percent = 60;
    set_injection(2, error_mask(6));
    traffic(count / 3);
    check_all_words();
  endtask

  // resets of one domain in mid-traffic, short ones and one long
  task automatic test_reset(input string domain, input int count);
    code_t       mask;
    logic [31:0] counts_then, counts_now;
    int          interval, cycles;
    realtime     reset_start, reset_end;

    fill(0, 255, '0);
    interval = 12;
    mask     = error_mask(0);
    scrub_on(interval);
    set_injection(2, mask);
    poll_enable = 1'b1;
    poll_gap    = 4;
    gap_percent = 10;
    issue_limit = accepted + count;
    wait_accepted(accepted + count / 4);
    repeat (12) begin
      pulse_reset(domain, 1 + $urandom % 6);
      if (domain == "host") restore_settings(interval, 2, mask);
      wait_host(50 + $urandom % 150);
    end

    // Every word uncorrectable, so each scrub read counts. The reset lasts 40 scrub intervals.
    // A host reset stops the engine after the scrub in flight and keeps its counts, and a
    // memory reset clears them while scrubbing resumes after the release.
    quiesce();
    poll_enable = 1'b0;
    resume();
    fill(0, 255, error_mask(4));
    wait_host(64);
    reg_read(REG_SCRUB_COUNTS, counts_then);
    cycles = int'(40 * interval * mem_period / host_period);
    @(negedge clk_host);
    reset_start = $realtime;
    assert_reset(domain);
    wait_host(cycles);
    release_reset(domain);
    reset_end = $realtime;
    while (!ready_seen_after_reset) @(negedge clk_host);
    wait_host(6);
    reg_read(REG_SCRUB_COUNTS, counts_now);
    if (domain == "host") begin
      int rise, most;
      // Scrubs go on from three host cycles before the count was read until the memory end of
      // the link reset asserts, 3 host and 3 memory cycles after the fall, and one more is in flight.
      most = int'((7 * host_period + 4 * mem_slow()) / (interval * mem_period * (1.0 - drift))) + 2;
      rise = int'(counts_now[31:16]) - int'(counts_then[31:16]);
      $display("host reset of %0d cycles: uncorrectable scrub count %0d before, %0d after", cycles, counts_then[31:16],
               counts_now[31:16]);
      if (counts_now[15:0] != counts_then[15:0] || rise < 0 || rise > most)
        fail($sformatf("scrub counts 0x%08h before and 0x%08h after a host reset of %0.0f ns, kept with at most %0d more expected",
                       counts_then, counts_now, reset_end - reset_start, most));
      restore_settings(interval, 2, mask);
    end else begin
      int most;
      most = int'(($realtime - reset_end) / (interval * mem_period * (1.0 - drift))) + 1;
      $display("memory reset of %0d host cycles: scrub counts 0x%08h before, 0x%08h after", cycles, counts_then, counts_now);
      if (counts_now[15:0] != 0 || counts_now[31:16] > most)
        fail($sformatf("scrub counts 0x%08h after a memory reset, at most %0d uncorrectable expected", counts_now, most));
    end

    fill(0, 255, '0);
    poll_enable = 1'b1;
    set_injection(2, mask);
    while (issued < issue_limit || host_req_valid) @(negedge clk_host);
    poll_enable = 1'b0;
    check_all_words();
  endtask

  // a request presented through each reset is accepted in the first cycle after it and
  // carried out
  task automatic first_cycle(input string domain, input int index);
    request_t    write_request, read_request;
    longint      start_count;
    logic [31:0] value, counts_before;
    bit          valid, read_done;
    realtime     release_time;

    quiesce();
    reg_read(REG_SCRUB_COUNTS, counts_before);
    @(negedge clk_host);
    assert_reset(domain);
    wait_host(24);

    write_request.write   = 1'b1;
    write_request.address = 8'(16 + index);
    write_request.data    = {$urandom, $urandom, $urandom, $urandom} >> 8;
    read_request          = write_request;
    read_request.write    = 1'b0;
    directed.push_back(write_request);
    directed.push_back(read_request);
    start_count = accepted;
    hold_request = 1'b0;

    // the register port's first access after a host reset reads the kept scrub counts
    read_done = 1'b0;
    fork
      begin
        register_access(1'b0, REG_SCRUB_COUNTS, '0, value, valid);
        read_done = 1'b1;
      end
    join_none
    wait_host(2);
    @(negedge clk_host);
    release_reset(domain);
    release_time = $realtime;
    while (accepted == start_count) @(negedge clk_host);
    if (last_ready_at > ready_due)
      fail($sformatf("first request after the %s reset accepted %0.1f ns after the release, %0.1f ns allowed", domain,
                     last_ready_at - release_time, ready_due - release_time));
    drain();
    while (!read_done) @(negedge clk_host);
    if (domain == "mem" || domain == "all") begin
      if (valid && value != 0 && !INTERNAL)
        fail($sformatf("SCRUB_COUNTS 0x%08h right after a memory reset", value));
    end else if (valid && (value[15:0] < counts_before[15:0] || value[31:16] < counts_before[31:16]))
      fail($sformatf("SCRUB_COUNTS 0x%08h in the first access after the host reset, 0x%08h before it", value,
                     counts_before));
    $display("%s reset: first request accepted %0.1f ns after the release and read back", domain,
             last_ready_at - release_time);
  endtask

  task automatic test_first_cycle(input int count);
    fill(0, 255, '0);
    scrub_on(16);
    set_injection(2, error_mask(4));
    traffic(count / 8);
    first_cycle("all", 0);
    restore_settings(16, 0, '0);
    traffic(count / 8);
    first_cycle("host", 1);
    restore_settings(16, 2, error_mask(0));
    traffic(count / 8);
    first_cycle("mem", 2);
    traffic(count / 8);
    check_all_words();
  endtask

  // counters held at 65,535
  task automatic test_saturate();
    logic [31:0] value;
    int          reads;

    time_limit   = 0;
    fill(0, 255, '0);
    plant(1, error_mask(1));
    plant(2, error_mask(2));
    gap_percent  = 0;
    ready_force  = 1;
    poll_enable  = 1'b1;
    poll_gap     = 200;
    reads        = 0;
    while (reads < 65540) begin
      read_range(1, 2);
      reads++;
    end
    poll_enable = 1'b0;
    wait_host(8);
    reg_read(REG_READ_COUNTS, value);
    if (value != 32'hffff_ffff) fail($sformatf("READ_COUNTS 0x%08h after 65,540 reads of each kind", value));

    // every word uncorrectable, scrubbed back to back
    fill(0, 255, error_mask(4));
    scrub_on(0);
    do begin
      wait_host(512);
      reg_read(REG_SCRUB_COUNTS, value);
    end while (value[31:16] != 16'hffff && host_cycles - start_cycle < 20_000_000);
    wait_mem(4096);
    reg_read(REG_SCRUB_COUNTS, value);
    if (value[31:16] != 16'hffff) fail($sformatf("SCRUB_COUNTS uncorrectable %0d, not held at 65,535", value[31:16]));

    // single errors planted again by every write
    set_injection(2, error_mask(0));
    read_percent = 0;
    issue_limit  = issued + 10_000_000;
    do begin
      wait_host(512);
      reg_read(REG_SCRUB_COUNTS, value);
    end while (value[15:0] != 16'hffff && host_cycles - start_cycle < 40_000_000);
    issue_limit = issued;
    wait_host(4096);
    reg_read(REG_SCRUB_COUNTS, value);
    if (value != 32'hffff_ffff) fail($sformatf("SCRUB_COUNTS 0x%08h, not held at 65,535", value));
    reg_read(REG_SCRUB_PASSES, value);
    $display("saturate: SCRUB_PASSES %0d", value);
    ready_force = -1;
    check_all_words();
  endtask

  task automatic run_test(input int count);
    case (test_name)
      "workload":    test_workload(count);
      "code":        test_code(count);
      "random":      test_random(count);
      "registers":   test_registers();
      "scrub":       test_scrub(count);
      "conflicts":   test_conflicts(count);
      "stalls":      test_stalls(count);
      "reset_host":  test_reset("host", count);
      "reset_mem":   test_reset("mem", count);
      "first_cycle": test_first_cycle(count);
      "saturate":    test_saturate();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
