module memctl_tb;
  import memctl_pkg::*;
  import memctl_tb_pkg::*;

  // revision 2 returns the ID's write count in each write response
`ifndef MEMCTL_TB_REVISION
`define MEMCTL_TB_REVISION 1
`endif
  localparam int REVISION = `MEMCTL_TB_REVISION;

  typedef struct {
    bit           write;
    bit [27:0]    address;
    bit [3:0]     id;
    bit [127:0]   data;
    bit [15:0]    mask;
  } request_t;

  typedef struct {
    bit           write;
    bit [25:0]    address;
    bit [15:0]    mask;
    logic [127:0] data;
    bit [15:0]    known;
    bit           zero_allowed;
    longint       serial;
  } expect_t;

  // clocks and resets
  realtime host_period = 1.0;
  realtime ctl_period  = 1.0;

  logic clk_host   = 1'b0;
  logic clk_ctl    = 1'b0;
  logic rst_host_n = 1'b1;
  logic rst_ctl_n  = 1'b1;
  logic rst_phy_n  = 1'b1;
  logic test_mode  = 1'b0;

  // host port
  logic         host_cmd_valid = 1'b0;
  logic         host_cmd_ready;
  logic         host_cmd_write = 1'b0;
  logic [27:0]  host_cmd_addr  = '0;
  logic [3:0]   host_cmd_id    = '0;
  logic [127:0] host_cmd_wdata = '0;
  logic [15:0]  host_cmd_wmask = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b0;
  logic         host_rsp_write;
  logic [3:0]   host_rsp_id;
  logic [127:0] host_rsp_data;

  // phy port
  logic         phy_clk;
  logic [2:0]   phy_cmd;
  logic [3:0]   phy_bank;
  logic [14:0]  phy_row;
  logic [6:0]   phy_col;
  logic [127:0] phy_wdata;
  logic [15:0]  phy_wmask;
  logic         phy_rdata_valid;
  logic [127:0] phy_rdata;

  memctl dut (
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .clk_ctl        (clk_ctl),
    .rst_ctl_n      (rst_ctl_n),
    .rst_phy_n      (rst_phy_n),
    .test_mode      (test_mode),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_ready (host_cmd_ready),
    .host_cmd_write (host_cmd_write),
    .host_cmd_addr  (host_cmd_addr),
    .host_cmd_id    (host_cmd_id),
    .host_cmd_wdata (host_cmd_wdata),
    .host_cmd_wmask (host_cmd_wmask),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_write (host_rsp_write),
    .host_rsp_id    (host_rsp_id),
    .host_rsp_data  (host_rsp_data),
    .phy_clk        (phy_clk),
    .phy_cmd        (phy_cmd),
    .phy_bank       (phy_bank),
    .phy_row        (phy_row),
    .phy_col        (phy_col),
    .phy_wdata      (phy_wdata),
    .phy_wmask      (phy_wmask),
    .phy_rdata_valid(phy_rdata_valid),
    .phy_rdata      (phy_rdata)
  );

  // device model
  logic checking     = 1'b0;
  logic phy_checking = 1'b0;

  memctl_dram_model u_dram (
    .phy_clk         (phy_clk),
    .enable          (phy_checking),
    .reinitialize    (!rst_ctl_n || !rst_phy_n),
    .controller_reset(!rst_ctl_n),
    .phy_cmd         (phy_cmd),
    .phy_bank        (phy_bank),
    .phy_row         (phy_row),
    .phy_col         (phy_col),
    .phy_wdata       (phy_wdata),
    .phy_wmask       (phy_wmask),
    .phy_rdata_valid (phy_rdata_valid),
    .phy_rdata       (phy_rdata)
  );

  // request FIFO crossing
  // The check reaches into the RTL hierarchy, so run.sh compiles it only against the RTL.
`ifdef MEMCTL_TB_FIFO_CHECK
  memctl_tb_fifo_check u_fifo_check ();
`endif

  // reset-cleared signals change only at edges
`ifdef MEMCTL_TB_EDGE_CHECK
  memctl_tb_edge_check u_edge_check ();
`endif

  // bench state
  string  test_name = "workload";
  int     seed = 1;
  bit     verbose = 1'b0;
  int     errors = 0;
  longint host_cycles = 0;
  longint phy_edges = 0;
  longint last_progress = 0;
  longint serial = 0;
  longint accepted = 0;
  longint completed = 0;
  longint reads_checked = 0;
  longint reads_zero = 0;
  longint writes_checked = 0;
  int     outstanding = 0;
  longint start_cycle = 0;
  realtime time_limit = 0;

  logic [127:0] reference [logic [25:0]];
  bit   [15:0]  unknown [logic [25:0]];
  expect_t      expected [16][$];
  bit   [15:0]  write_count [16];

  // traffic knobs
  int     issue_limit = 0;
  longint issued = 0;
  int     read_percent = 60;
  int     locality_percent = 80;
  int     id_count = 8;
  int     partial_percent = 15;
  int     gap_percent = 30;
  int     ready_percent = 95;
  bit     upper_bits = 1'b0;
  bit     accept_seen = 1'b0;
  bit     hold_request = 1'b0;
  request_t current;

  logic [14:0] bank_row [16];
  bit   [25:0] recent [$];

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %t %s", $realtime, message);
  endfunction

  // Rules checked every cycle print their first three failures only, so one fault does not
  // hide the others.
  int rule_errors = 0;
  int rule_count [string];

  function automatic void fail_rule(input string rule, input string detail = "");
    rule_errors++;
    if (!rule_count.exists(rule)) rule_count[rule] = 0;
    if (rule_count[rule]++ < 3) $display("BENCH FAIL %t %s%s", $realtime, rule, detail);
  endfunction

  // Lookups are written as if and return. With random reset, Verilator 5.046 gives the
  // array's random default from the conditional-operator form even for an absent key.
  function automatic logic [127:0] reference_beat(input bit [25:0] address);
    if (reference.exists(address)) return reference[address];
    return initial_beat(address);
  endfunction

  function automatic bit [15:0] unknown_bytes(input bit [25:0] address);
    if (unknown.exists(address)) return unknown[address];
    return '0;
  endfunction

  // request generation
  function automatic request_t make_request();
    request_t request;
    bit [3:0]  bank;
    bit [14:0] row;
    bit [6:0]  col;

    request.write = ($urandom % 100) >= read_percent;
    request.id    = 4'($urandom % id_count);

    if (!request.write && recent.size() != 0 && $urandom % 2 == 0) begin
      request.address = {2'b00, recent[$urandom % recent.size()]};
    end else begin
      bank = 4'($urandom);
      if ($urandom % 100 >= locality_percent) begin
        bank_row[bank] = ($urandom % 8 == 0) ? 15'($urandom) : 15'(bank * 4 + $urandom % 4);
      end
      row = bank_row[bank];
      col = 7'($urandom % 32);
      request.address = {2'b00, row, bank, col};
    end
    if (upper_bits) request.address[27:26] = 2'($urandom);

    request.data = {$urandom, $urandom, $urandom, $urandom};
    request.mask = ($urandom % 100 < partial_percent) ? 16'($urandom) : 16'hffff;

    if (request.write) begin
      recent.push_back(request.address[25:0]);
      if (recent.size() > 64) void'(recent.pop_front());
    end
    return request;
  endfunction

  // reference model
  function automatic void record_request(input request_t request);
    expect_t entry;
    bit [25:0] address;

    address            = request.address[25:0];
    entry.write        = request.write;
    entry.address      = address;
    entry.mask         = request.mask;
    entry.zero_allowed = 1'b0;
    entry.serial       = serial++;
    if (request.write) begin
      reference[address] = byte_merge(reference_beat(address), request.data, request.mask);
      if (unknown.exists(address)) unknown[address] &= ~request.mask;
      entry.data  = '0;
      entry.known = '0;
    end else begin
      entry.data  = reference_beat(address);
      entry.known = ~unknown_bytes(address);
    end
    expected[request.id].push_back(entry);
    if (verbose)
      $display("%t accept %0d %s id %0d address 0x%07h mask %04h data %032h", $realtime, entry.serial,
               request.write ? "write" : "read", request.id, request.address, request.mask, request.data);
    outstanding++;
    accepted++;
    last_progress = host_cycles;
  endfunction

  function automatic void check_response(input bit write, input bit [3:0] id, input logic [127:0] data);
    expect_t entry;
    bit      match;

    if (expected[id].size() == 0) begin
      fail($sformatf("response %s id %0d with no request outstanding on that id", write ? "write" : "read", id));
      return;
    end
    entry = expected[id].pop_front();
    if (verbose)
      $display("%t response %0d %s id %0d data %032h", $realtime, entry.serial, write ? "write" : "read", id, data);
    outstanding--;
    completed++;
    last_progress = host_cycles;

    if (write != entry.write) begin
      fail($sformatf("id %0d request %0d: %s response for a %s", id, entry.serial,
                     write ? "write" : "read", entry.write ? "write" : "read"));
      return;
    end
    if (write) begin
      write_count[id]++;
      writes_checked++;
      if (REVISION > 1 && data !== 128'(write_count[id]))
        fail($sformatf("id %0d request %0d write response data %032h, expected write count %0d", id, entry.serial,
                       data, write_count[id]));
      else if (REVISION == 1 && data !== '0)
        fail($sformatf("id %0d request %0d write response data %032h, expected zero", id, entry.serial, data));
      return;
    end

    match = 1'b1;
    for (int i = 0; i < 16; i++)
      if (entry.known[i] && data[8*i +: 8] !== entry.data[8*i +: 8]) match = 1'b0;
    if (entry.known != 0) reads_checked++;
    if (!match && entry.zero_allowed && data == '0) reads_zero++;
    else if (!match)
      fail($sformatf("id %0d request %0d read of 0x%07h: data %032h, expected %032h (known bytes %04h)",
                     id, entry.serial, entry.address, data, entry.data, entry.known));
  endfunction

  // Requests cut off by a host or controller reset get no response, and their writes may or
  // may not have reached the device, so the bytes they cover are no longer predicted. The
  // link reset also restarts the write counts of revision 2.
  function automatic void abandon_outstanding();
    for (int id = 0; id < 16; id++) begin
      foreach (expected[id][k])
        if (expected[id][k].write)
          unknown[expected[id][k].address] = unknown_bytes(expected[id][k].address) | expected[id][k].mask;
      expected[id].delete();
      write_count[id] = 0;
    end
    outstanding = 0;
  endfunction

  // A phy reset completes reads in flight with zero data and may lose writes in flight,
  // which still complete. A lost write is also missing from the reads accepted after it.
  function automatic void allow_phy_losses();
    expect_t writes [$];

    for (int id = 0; id < 16; id++)
      foreach (expected[id][k])
        if (expected[id][k].write) begin
          writes.push_back(expected[id][k]);
          unknown[expected[id][k].address] = unknown_bytes(expected[id][k].address) | expected[id][k].mask;
        end

    for (int id = 0; id < 16; id++)
      foreach (expected[id][k])
        if (!expected[id][k].write) begin
          expected[id][k].zero_allowed = 1'b1;
          foreach (writes[w])
            if (writes[w].address == expected[id][k].address && writes[w].serial < expected[id][k].serial)
              expected[id][k].known &= ~writes[w].mask;
        end
  endfunction

  // host link reset
  // The host link asserts at the fourth clk_host edge after rst_host_n falls, and at the second
  // clk_host edge after the second clk_ctl edge after rst_ctl_n falls. Until then both host
  // ports work as usual, and from the next host edge host_cmd_ready and host_rsp_valid must be
  // low. They stay low for some cycles after the release, so a pulse shorter than the latency is
  // judged once, at that edge. Requests still outstanding then get no response.
  realtime host_fall_time = -1;
  realtime ctl_fall_time = -1;
  realtime ctl_synced_time = -1;
  int      host_fall_edges = 0;
  int      ctl_fall_edges = 0;
  int      ctl_synced_edges = 0;

  always @(negedge rst_host_n) begin
    host_fall_time  = $realtime;
    host_fall_edges = 0;
  end

  always @(negedge rst_ctl_n) begin
    ctl_fall_time    = $realtime;
    ctl_fall_edges   = 0;
    ctl_synced_time  = -1;
    ctl_synced_edges = 0;
  end

  always @(posedge clk_ctl)
    if (ctl_fall_time >= 0 && $realtime > ctl_fall_time && ctl_fall_edges < 2) begin
      ctl_fall_edges++;
      if (ctl_fall_edges == 2) ctl_synced_time = $realtime;
    end

  // host monitor
  bit           response_held = 1'b0;
  bit           held_write;
  bit [3:0]     held_id;
  logic [127:0] held_data;

  always @(posedge clk_host) begin
    bit link_down, link_window;

    host_cycles++;

    if (host_fall_time >= 0 && $realtime > host_fall_time && host_fall_edges < 5) begin
      host_fall_edges++;
      if (host_fall_edges == 5) abandon_outstanding();
    end
    if (ctl_synced_time >= 0 && $realtime > ctl_synced_time && ctl_synced_edges < 3) begin
      ctl_synced_edges++;
      if (ctl_synced_edges == 3) abandon_outstanding();
    end
    link_down   = host_fall_edges == 5 || ctl_synced_edges == 3;
    link_window = host_fall_time >= 0 || ctl_fall_time >= 0;

    if (checking) begin
      if (link_down && host_cmd_ready) fail_rule("host_cmd_ready high while the host link is in reset");
      if (link_down && host_rsp_valid) fail_rule("host_rsp_valid high while the host link is in reset");

      if (host_cmd_valid && host_cmd_ready) begin
        record_request(current);
        accept_seen = 1'b1;
      end

      if (response_held && !link_window) begin
        if (!host_rsp_valid) fail("host_rsp_valid dropped before host_rsp_ready");
        else if (host_rsp_write != held_write || host_rsp_id != held_id || host_rsp_data !== held_data)
          fail("response changed while waiting for host_rsp_ready");
      end
      response_held = host_rsp_valid && !host_rsp_ready;
      {held_write, held_id, held_data} = {host_rsp_write, host_rsp_id, host_rsp_data};

      if (host_rsp_valid && host_rsp_ready) check_response(host_rsp_write, host_rsp_id, host_rsp_data);
    end

    if (rst_host_n && host_fall_edges == 5) begin
      host_fall_time  = -1;
      host_fall_edges = 0;
    end
    if (rst_ctl_n && ctl_synced_edges == 3) begin
      ctl_fall_time    = -1;
      ctl_fall_edges   = 0;
      ctl_synced_time  = -1;
      ctl_synced_edges = 0;
    end
  end

  // phy domain in reset, and the forwarded clock
  realtime phy_clk_changed = 0;
  int      phy_rises_in_reset = 0;

  // The phy clock parks at the third clk_ctl edge after rst_phy_n falls, and phy_cmd is cleared
  // at the third or fourth.
  int ctl_edges_in_reset = 0;

  always @(posedge clk_ctl) begin
    if (!rst_phy_n) ctl_edges_in_reset++;
    if (phy_checking && !rst_phy_n && ctl_edges_in_reset > 4 && phy_cmd != CMD_NOP)
      fail_rule("phy_cmd not CMD_NOP after phy_clk has parked in reset");
  end

  always @(negedge rst_phy_n) begin
    phy_rises_in_reset = 0;
    ctl_edges_in_reset = 0;
  end

  always @(phy_clk) begin
    if (phy_checking && $realtime - phy_clk_changed < 0.9 * ctl_period)
      fail_rule("phy_clk phase shorter than 0.9 clk_ctl periods",
                $sformatf(": %0.3f ns ending in a %0s edge", $realtime - phy_clk_changed, phy_clk ? "rising" : "falling"));
    phy_clk_changed = $realtime;
    if (phy_clk) phy_edges++;
    if (!rst_phy_n && phy_clk) phy_rises_in_reset++;
    if (phy_checking && !rst_phy_n && phy_rises_in_reset > 1) fail_rule("phy_clk rises twice while rst_phy_n is asserted");
  end

  // host driver, inputs change on the falling edge
  task automatic present(input request_t request);
    current        = request;
    host_cmd_write = request.write;
    host_cmd_addr  = request.address;
    host_cmd_id    = request.id;
    host_cmd_wdata = request.data;
    host_cmd_wmask = request.mask;
    host_cmd_valid = 1'b1;
  endtask

  task automatic drive_host();
    forever begin
      @(negedge clk_host);
      if (host_cmd_valid && accept_seen) host_cmd_valid = 1'b0;
      accept_seen = 1'b0;

      if (!host_cmd_valid && !hold_request && issued < issue_limit && $urandom % 100 >= gap_percent) begin
        present(make_request());
        issued++;
      end

      host_rsp_ready = $urandom % 100 < ready_percent;
    end
  endtask

  // watchdog
  localparam longint STALL_LIMIT = 20000;

  initial begin
    forever begin
      @(posedge clk_host);
      if ((outstanding != 0 || host_cmd_valid) && host_cycles - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d host cycles, %0d outstanding", STALL_LIMIT, outstanding));
        $finish;
      end
      if (time_limit != 0 && $realtime > time_limit) begin
        fail("watchdog: time limit reached");
        $finish;
      end
      if (errors >= 20 || rule_errors + u_dram.errors >= 1000) begin
        fail("too many errors");
        $finish;
      end
    end
  end

  // sequencing helpers
  task automatic wait_host(input int cycles);
    repeat (cycles) @(negedge clk_host);
  endtask

  task automatic wait_accepted(input longint count);
    while (accepted < count) @(negedge clk_host);
  endtask

  task automatic traffic(input int count);
    issue_limit += count;
    while (issued < issue_limit || host_cmd_valid) @(negedge clk_host);
  endtask

  task automatic drain();
    while (outstanding != 0) @(negedge clk_host);
  endtask

  // Registers start random in gate-level runs. The resets are first held high for a few
  // clocks, so the synchronizers drive 1 and asserting them gives the falling edge that the
  // asynchronous resets of gated registers need. Host outputs are judged once the host link
  // has asserted, phy outputs from the fourth phy clock after the release, because phy_clk
  // is stopped in reset.
  task automatic reset_all();
    repeat (12) @(negedge clk_ctl);
    wait_host(4);
    assert_reset("all");
    repeat (2) @(negedge clk_ctl);
    wait_host(2);
    checking = 1'b1;
    repeat (16) @(negedge clk_ctl);
    wait_host(16);
    release_reset("all");
    repeat (4) @(posedge phy_clk);
    phy_checking = 1'b1;
  endtask

  // Resets are asserted and released on a host clock fall, so a request already presented
  // is on the port in the first host cycle after the release.
  task automatic assert_reset(input string domain);
    if (verbose) $display("%t assert %s reset", $realtime, domain);
    if (domain == "host" || domain == "all") rst_host_n = 1'b0;
    if (domain == "ctl" || domain == "all") rst_ctl_n = 1'b0;
    if (domain == "phy" || domain == "all") rst_phy_n = 1'b0;
    if (domain == "phy") allow_phy_losses();
  endtask

  task automatic release_reset(input string domain);
    if (verbose) $display("%t release %s reset", $realtime, domain);
    if (domain == "host" || domain == "all") rst_host_n = 1'b1;
    if (domain == "ctl" || domain == "all") rst_ctl_n = 1'b1;
    if (domain == "phy" || domain == "all") rst_phy_n = 1'b1;
    last_progress = host_cycles;
  endtask

  task automatic pulse_reset(input string domain, input int host_length);
    longint refresh_before, phy_before, accepted_before;
    real    phy_cycles;

    @(negedge clk_host);
    assert_reset(domain);
    refresh_before  = u_dram.count_ref;
    phy_before      = phy_edges;
    accepted_before = accepted;
    wait_host(host_length);
    release_reset(domain);

    // other domains keep working
    phy_cycles = host_length * host_period / (2 * ctl_period);
    if (domain != "phy" && phy_cycles >= 8 && phy_edges - phy_before < phy_cycles / 2)
      fail($sformatf("phy_clk stopped during the %s reset", domain));
    if (domain == "host" && host_length * host_period > (T_REFI + 1) * 2 * ctl_period
        && u_dram.count_ref == refresh_before)
      fail("no REF during the host reset");
    $display("%s reset: %0d host cycles, %0d phy clock edges, %0d REF, %0d requests accepted", domain, host_length,
             phy_edges - phy_before, u_dram.count_ref - refresh_before, accepted - accepted_before);
  endtask

  task automatic send_one(input request_t request);
    longint accepted_before;

    accepted_before = accepted;
    present(request);
    while (accepted == accepted_before) @(negedge clk_host);
    while (host_cmd_valid) @(negedge clk_host);
  endtask

  // A write presented in the first host cycle after the release, then a read of the same beat.
  task automatic first_cycle_access(input string domain, input int index);
    request_t write_request, read_request;
    longint accepted_before;

    hold_request = 1'b1;
    while (host_cmd_valid) @(negedge clk_host);

    write_request.write   = 1'b1;
    write_request.address = {2'b00, 15'(1000 + index), 4'(index * 5), 7'(index)};
    write_request.id      = 4'(index);
    write_request.data    = {$urandom, $urandom, $urandom, $urandom};
    write_request.mask    = 16'hffff;
    read_request          = write_request;
    read_request.write    = 1'b0;

    @(negedge clk_host);
    assert_reset(domain);
    wait_host(24);
    accepted_before = accepted;
    present(write_request);
    u_dram.first_cycle_return = domain != "host";
    release_reset(domain);
    while (accepted == accepted_before) @(negedge clk_host);
    while (host_cmd_valid) @(negedge clk_host);

    send_one(read_request);
    hold_request = 1'b0;
    drain();
    if (u_dram.first_cycle_return) fail($sformatf("no read data driven in the first phy cycle after the %s reset", domain));
    if (domain == "host") $display("host reset: first-cycle write accepted and read back");
    else $display("%s reset: first-cycle write accepted and read back, read data driven in the first phy cycle", domain);
  endtask

  task automatic finish_bench();
    for (int id = 0; id < 16; id++)
      if (expected[id].size() != 0) fail($sformatf("id %0d: %0d requests never completed", id, expected[id].size()));
    $display("requests %0d, responses %0d, reads compared %0d, reads lost to a phy reset %0d, write responses %0d",
             accepted, completed, reads_checked, reads_zero, writes_checked);
    $display("device commands ACT %0d, RD %0d, WR %0d, PRE %0d, REF %0d", u_dram.count_act, u_dram.count_rd,
             u_dram.count_wr, u_dram.count_pre, u_dram.count_ref);
`ifdef MEMCTL_TB_FIFO_CHECK
    u_fifo_check.summarize();
`endif
`ifdef MEMCTL_TB_EDGE_CHECK
    u_edge_check.summarize();
`endif
    $display("FIGURE cycles %0d", host_cycles - start_cycle);
    if (errors + rule_errors + u_dram.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors + rule_errors + u_dram.errors);
    $finish;
  endtask

`ifdef MEMCTL_TB_DUMP
  string dump_file = "build/memctl-tb/workload.saif";

  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(0, dut);
  end
`endif

  // clocks start once the periods are read
  bit started = 1'b0;

  initial begin
    wait (started);
    forever #(host_period / 2) clk_host = ~clk_host;
  end

  initial begin
    wait (started);
    #(ctl_period * 0.37);
    forever #(ctl_period / 2) clk_ctl = ~clk_ctl;
  end

  initial begin
    wait (started);
    drive_host();
  end

  // test sequence
  initial begin
    real period_ns, ctl_period_ns, ctl_ratio;
    int  count;

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    ctl_ratio = 1.0;
    void'($value$plusargs("ctl_ratio=%f", ctl_ratio));
    ctl_period_ns = period_ns * ctl_ratio;
    void'($value$plusargs("ctl_period_ns=%f", ctl_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    host_period = period_ns;
    ctl_period  = ctl_period_ns;
    void'($urandom(seed));
    for (int b = 0; b < 16; b++) bank_row[b] = 15'(b * 4);

    started = 1'b1;

    count = 3000;
    void'($value$plusargs("requests=%d", count));
    time_limit = (count * 40 + 60000) * (host_period > ctl_period ? host_period : ctl_period);
    $display("test %s, seed %0d, host period %0.3f ns, controller period %0.3f ns", test_name, seed,
             host_period, ctl_period);

    reset_all();
    start_cycle = host_cycles;

    case (test_name)
      "workload": begin
        traffic(count);
      end

      "stalls": begin
        gap_percent   = 60;
        ready_percent = 35;
        id_count      = 16;
        traffic(count / 3);
        ready_percent = 5;
        traffic(count / 3);
        gap_percent   = 0;
        ready_percent = 60;
        traffic(count / 3);
      end

      "random": begin
        read_percent     = 50;
        locality_percent = 40;
        id_count         = 16;
        partial_percent  = 50;
        upper_bits       = 1'b1;
        gap_percent      = 20;
        ready_percent    = 80;
        traffic(count);
      end

      "reset_host", "reset_ctl", "reset_phy": begin
        string domain;
        int    long_reset;
        domain     = test_name.substr(6, test_name.len() - 1);
        long_reset = int'((T_REFI + 60) * 2 * ctl_period / host_period) + 100;
        gap_percent = 10;
        issue_limit = count;
        wait_accepted(count / 4);
        repeat (12) begin
          pulse_reset(domain, 1 + $urandom % 6);
          wait_host(50 + $urandom % 150);
        end
        wait_accepted(2 * count / 3);
        pulse_reset(domain, long_reset);
        while (issued < issue_limit || host_cmd_valid) @(negedge clk_host);
      end

      "first_cycle": begin
        first_cycle_access("all", 0);
        traffic(count / 6);
        first_cycle_access("host", 1);
        traffic(count / 6);
        first_cycle_access("ctl", 2);
        traffic(count / 6);
        first_cycle_access("phy", 3);
        traffic(count / 6);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    finish_bench();
  end

endmodule
