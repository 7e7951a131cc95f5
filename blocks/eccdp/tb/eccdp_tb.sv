module eccdp_tb;
  import eccdp_tb_pkg::*;

`ifdef ECCDP_TB_REDUCED
  localparam int REQUEST_DEPTH  = 4;
  localparam int RESPONSE_DEPTH = 4;
  localparam int LOG_DEPTH      = 4;
`else
  localparam int REQUEST_DEPTH  = 8;
  localparam int RESPONSE_DEPTH = 8;
  localparam int LOG_DEPTH      = 16;
`endif

  // The specification gives no latency from a scrub read to its count and log entry, so the
  // bench allows this many memory cycles.
  localparam int SCRUB_LATENCY = 4;

  localparam int MAX_OPTIONS = 16;

  // clocks and resets
  realtime host_period = 5.0;
  realtime mem_period  = 7.5;
  real     drift       = 0.002;

  logic clk_host   = 1'b0;
  logic clk_mem    = 1'b0;
  logic rst_host_n = 1'b1;
  logic rst_mem_n  = 1'b1;
  logic test_mode  = 1'b0;

  // host port
  logic          host_req_valid = 1'b0;
  logic          host_req_ready;
  logic          host_req_write = 1'b0;
  logic [7:0]    host_req_addr  = '0;
  logic [119:0]  host_req_data  = '0;
  logic          host_rsp_valid;
  logic          host_rsp_ready = 1'b0;
  logic [119:0]  host_rsp_data;
  logic [1:0]    host_rsp_status;

  // register port
  logic          cfg_valid = 1'b0;
  logic          cfg_ready;
  logic          cfg_write = 1'b0;
  logic [3:0]    cfg_addr  = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          cfg_rvalid;
  logic [31:0]   cfg_rdata;

`ifdef ECCDP_TB_OVERRIDE
  eccdp #(
    .REQUEST_DEPTH (REQUEST_DEPTH),
    .RESPONSE_DEPTH(RESPONSE_DEPTH),
    .LOG_DEPTH     (LOG_DEPTH)
  ) dut (
`else
  eccdp dut (
`endif
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_n),
    .test_mode      (test_mode),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_status(host_rsp_status),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

  // SRAM, crossing and settings checks reach into the RTL hierarchy
`ifdef ECCDP_TB_INTERNAL
  eccdp_tb_sram_check     u_sram_check ();
  eccdp_tb_crossing_check u_crossing_check ();
  localparam bit INTERNAL = 1'b1;

  // +plant_syndrome inverts bit 4 of the host decoder's syndrome register, which the bench
  // must catch. The force is repeated at every change because Verilator takes the value of
  // its right-hand side only when the force statement runs.
  bit     plant_syndrome = 1'b0;
  check_t planted_syndrome;
  assign planted_syndrome = syndrome(dut.u_host.syndrome_code) ^ 8'h10;

  initial begin
    plant_syndrome = $test$plusargs("plant_syndrome");
    if (plant_syndrome) $display("planted fault: bit 4 of the host syndrome inverted");
  end

  always @(planted_syndrome)
    if (plant_syndrome) force dut.u_host.u_syndrome_value.g_bank[0].bank = planted_syndrome;
`else
  localparam bit INTERNAL = 1'b0;
`endif

  // failures
  string  test_name = "workload";
  int     seed = 1;
  bit     verbose = 1'b0;
  int     errors = 0;
  int     rule_errors = 0;
  int     rule_count [string];

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %t %s", $realtime, message);
  endfunction

  // rules checked every cycle print their first three failures only
  function automatic void fail_rule(input string rule, input string detail = "");
    rule_errors++;
    if (!rule_count.exists(rule)) rule_count[rule] = 0;
    if (rule_count[rule]++ < 3) $display("BENCH FAIL %t %s%s", $realtime, rule, detail);
  endfunction

  // time and reset bookkeeping
  longint  host_cycles = 0;
  longint  mem_cycles = 0;
  longint  start_cycle = 0;
  longint  last_progress = 0;
  bit      checking = 1'b0;
  realtime host_reset_at = -1.0e9;
  realtime host_release_at = -1.0e9;
  realtime mem_reset_at = -1.0e9;
  realtime mem_release_at = -1.0e9;
  int      host_resets = 0;
  int      mem_resets = 0;
  realtime counts_zero_at = 1.0e12;
  realtime settle_at = 1.0e12;
  bit      settle_pending = 1'b0;
  realtime first_fall = -1.0e9;
  bit      clear_findings = 1'b0;
  int      read_drops = 0;

  function automatic realtime mem_slow();
    return mem_period * (1.0 + drift);
  endfunction

  function automatic bit in_reset();
    return !rst_host_n || !rst_mem_n;
  endfunction

  // Resets assert at the second edge of their own clock after the port falls, or the third
  // when it falls just before an edge. The bounds below are those of the Resets section.
  function automatic realtime host_closing();
    return 3 * host_period + 0.002;
  endfunction

  function automatic realtime mem_closing();
    return 3 * mem_slow() + 3 * host_period + 0.002;
  endfunction

  // a reset has taken effect at the ports
  function automatic bit ports_shut();
    return (!rst_host_n && $realtime - host_reset_at > host_closing())
           || (!rst_mem_n && $realtime - mem_reset_at > mem_closing());
  endfunction

  // a reset has fallen but may not yet have reached the ports
  function automatic bit closing();
    return $realtime - host_reset_at <= host_closing() || $realtime - mem_reset_at <= mem_closing();
  endfunction

  // requests already selected may reach the SRAM until the memory end of the link reset asserts
  function automatic realtime settle_span();
    return 3 * host_period + 5 * mem_slow();
  endfunction

  // the link resets are released at most this long after the later release
  function automatic realtime link_tail();
    return 13 * host_period + 8 * mem_slow();
  endfunction

  // register port, request port and CONTROL.busy after a release
  realtime cfg_open_at = -1.0e9;
  realtime ready_due = -1.0;
  realtime busy_free_at = -1.0e9;

  function automatic realtime later(input realtime a, input realtime b);
    return a > b ? a : b;
  endfunction

  function automatic void set_release_bounds();
    realtime host_ready, mem_ready, host_busy, mem_busy;
    host_ready = -1.0e9;
    mem_ready  = -1.0e9;
    host_busy  = -1.0e9;
    mem_busy   = -1.0e9;
    if (host_release_at >= host_reset_at && host_reset_at > 0) begin
      cfg_open_at = later(host_release_at + 5 * host_period, host_reset_at + 9 * host_period + 4 * mem_slow());
      host_ready  = later(host_release_at + 9 * host_period + 4 * mem_slow(),
                          host_reset_at + 13 * host_period + 8 * mem_slow());
      host_busy   = later(host_release_at + 11 * host_period + 7 * mem_slow(),
                          host_reset_at + 15 * host_period + 11 * mem_slow());
    end
    if (mem_release_at >= mem_reset_at && mem_reset_at > 0) begin
      mem_ready = later(mem_release_at + 4 * host_period + 7 * mem_slow(),
                        mem_reset_at + 7 * host_period + 7 * mem_slow());
      mem_busy  = later(mem_release_at + 6 * host_period + 10 * mem_slow(),
                        mem_reset_at + 9 * host_period + 10 * mem_slow());
    end
    ready_due    = later(host_ready, mem_ready) + 0.002;
    busy_free_at = later(host_busy, mem_busy) + 0.002;
  endfunction

  function automatic bit near_reset(input realtime span);
    realtime last;
    last = host_release_at > mem_release_at ? host_release_at : mem_release_at;
    return in_reset() || $realtime - last < span;
  endfunction

  // reference model of the stored words
  // A word has a list of possible code words, and none while its content is unknown. The
  // list grows past one entry only when a reset may have discarded writes.
  code_t   stored [256][MAX_OPTIONS];
  int      stored_count [256];
  realtime stored_at [256];
  longint  writes_to [256];

  function automatic void store_unknown(input int address);
    stored_count[address] = 0;
    stored_at[address]    = $realtime;
  endfunction

  function automatic void store_one(input int address, input code_t code);
    stored[address][0]    = code;
    stored_count[address] = 1;
    stored_at[address]    = $realtime;
  endfunction

  function automatic void store_add(input int address, input code_t code);
    if (stored_count[address] == 0) return;
    for (int k = 0; k < stored_count[address]; k++)
      if (stored[address][k] == code) return;
    if (stored_count[address] == MAX_OPTIONS) begin
      stored_count[address] = 0;
      return;
    end
    stored[address][stored_count[address]++] = code;
  endfunction

  // injection and register state as the host programmed it
  logic        control_scrub = 1'b0;
  logic [1:0]  control_inject = 2'd0;
  logic [15:0] scrub_interval = 16'd256;
  data_t       inject_data = '0;
  check_t      inject_check = '0;
  bit          inject_once_pending = 1'b0;
  realtime     inject_once_used_at = -1.0e9;
  realtime     settings_written_at = -1.0e9;
  realtime     scrub_off_at = -1.0e9;
  realtime     scrub_possible_at = -1.0e9;
  realtime     last_ready_at = -1.0e9;
  realtime     ready_earlier = -1.0e9;

  // The scrub engine may run until the disabling settings reach it and the scrub in flight
  // ends, which the host cannot see, so a margin of 24 cycles of each clock is kept.
  function automatic bit scrub_possible();
    return control_scrub || $realtime < scrub_off_at + 24 * (host_period + mem_slow());
  endfunction

  function automatic void reset_registers();
    if (control_scrub) scrub_off_at = $realtime + 1.0e9;
    control_scrub       = 1'b0;
    control_inject      = 2'd0;
    scrub_interval      = 16'd256;
    inject_data         = '0;
    inject_check        = '0;
    inject_once_pending = 1'b0;
  endfunction

  // requests
  typedef struct {
    longint   serial;
    bit       write;
    bit [7:0] address;
    data_t    data;
    code_t    code;
    realtime  accepted_at;
  } request_t;

  typedef struct {
    longint   serial;
    bit [7:0] address;
    int       count;
    code_t    options [MAX_OPTIONS];
    realtime  stored_at;
    longint   writes_before;
    realtime  accepted_at;
    int       class_status;
    data_t    class_data;
  } read_t;

  typedef struct {
    longint   serial;
    bit [7:0] address;
    code_t    code;
    int       before_count;
    code_t    prior [MAX_OPTIONS];
  } pending_write_t;

  longint         serial = 0;
  longint         accepted = 0;
  longint         accepted_writes = 0;
  longint         completed = 0;
  longint         dropped = 0;
  longint         reads_checked = 0;
  longint         reads_unknown = 0;
  read_t          expected [$];
  pending_write_t pending_writes [$];
  request_t       sram_requests [$];
  code_t          read_code [longint];
  longint         host_epoch_first = 0;

  // Status that the error class of a word's last write gives, -1 where no class was set.
  // This is kept apart from the decode model, so a fault shared by the model and the RTL
  // still shows.
  int             write_class = -1;
  int             class_status [256];
  data_t          class_data [256];
  longint         class_checked [3];
  longint         responses_by_status [3];

  // traffic knobs
  longint   issue_limit = 0;
  longint   issued = 0;
  int       read_percent = 50;
  int       gap_percent = 20;
  int       ready_percent = 90;
  int       ready_force = -1;
  int       address_low = 0;
  int       address_high = 255;
  int       hot_percent = 40;
  bit       hold_request = 1'b0;
  bit       request_taken = 1'b0;
  bit       aim_at_scrub = 1'b0;
  request_t current;
  request_t directed [$];
  bit [7:0] recent [$];

  function automatic request_t make_request();
    request_t request;
    int       span;

    request.write = ($urandom % 100) >= read_percent;
    span          = address_high - address_low + 1;
    if (aim_at_scrub && INTERNAL && $urandom % 100 < 60) begin
`ifdef ECCDP_TB_INTERNAL
      request.address = u_sram_check.walk_next + 8'($urandom % 3) - 8'd1;
`endif
    end else if (recent.size() != 0 && $urandom % 100 < hot_percent) begin
      request.address = recent[$urandom % recent.size()];
    end else begin
      request.address = 8'(address_low + $urandom % span);
    end
    request.data = {$urandom, $urandom, $urandom, $urandom} >> 8;
    if (request.write) begin
      recent.push_back(request.address);
      if (recent.size() > 8) void'(recent.pop_front());
    end
    return request;
  endfunction

  // reference model, requests
  function automatic void record_request();
    request_t       request;
    code_t          code;
    read_t          entry;
    pending_write_t write_entry;
    int             address;

    request             = current;
    request.serial      = serial++;
    request.accepted_at = $realtime;
    address             = request.address;

    if (request.write) begin
      code = encode(request.data);
      if (control_inject != 0) begin
        code ^= {inject_check, inject_data};
        if (control_inject == 1) begin
          control_inject      = 2'd0;
          inject_once_pending = 1'b1;
          inject_once_used_at = $realtime;
        end
      end
      request.code = code;

      write_entry.serial       = request.serial;
      write_entry.address      = request.address;
      write_entry.code         = code;
      write_entry.before_count = stored_count[address];
      write_entry.prior        = stored[address];
      pending_writes.push_back(write_entry);

      store_one(address, code);
      class_status[address] = write_class;
      class_data[address]   = request.data;
      writes_to[address]++;
      accepted_writes++;
    end else begin
      entry.serial        = request.serial;
      entry.address       = request.address;
      entry.count         = stored_count[address];
      entry.options       = stored[address];
      entry.stored_at     = stored_at[address];
      entry.writes_before = writes_to[address];
      entry.accepted_at   = $realtime;
      entry.class_status  = scrub_possible_at >= stored_at[address] ? -1 : class_status[address];
      entry.class_data    = class_data[address];
      expected.push_back(entry);
    end
    sram_requests.push_back(request);

    if (verbose)
      $display("%t accept %0d %s 0x%02h data %030h code %032h", $realtime, request.serial,
               request.write ? "write" : "read", request.address, request.data, request.code);
    accepted++;
    last_progress = host_cycles;
  endfunction

  // A read of a word with one error may find it written back by the scrub engine, which
  // reads as clean with the same data.
  function automatic bit read_allowed(input read_t entry, input code_t code);
    for (int k = 0; k < entry.count; k++) begin
      if (code == entry.options[k]) return 1'b1;
      if (scrub_possible_at >= entry.stored_at && code == corrected_code(entry.options[k])) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_response(input data_t data, input int status);
    read_t entry;
    data_t expected_data;
    int    expected_status;
    bit    match;
    code_t sram_code;
    code_t keep [MAX_OPTIONS];
    int    kept;

    if (expected.size() == 0) begin
      fail($sformatf("response with no read outstanding: data %030h status %0d", data, status));
      return;
    end
    entry = expected.pop_front();
    completed++;
    last_progress = host_cycles;
    while (pending_writes.size() != 0 && pending_writes[0].serial < entry.serial) void'(pending_writes.pop_front());

    if (verbose) $display("%t response %0d 0x%02h data %030h status %0d", $realtime, entry.serial, entry.address,
                          data, status);

    if (entry.class_status >= 0) begin
      class_checked[entry.class_status]++;
      if (status != entry.class_status || (entry.class_status != STATUS_UNCORRECTABLE && data !== entry.class_data))
        fail($sformatf("read %0d of 0x%02h: data %030h status %0d, the error class written gives %s status %0d",
                       entry.serial, entry.address, data, status,
                       entry.class_status == STATUS_UNCORRECTABLE ? "any data and" : $sformatf("data %030h and", entry.class_data),
                       entry.class_status));
    end

    // exact: the code word that the SRAM returned for this read
    if (INTERNAL) begin
      if (!read_code.exists(entry.serial)) begin
        fail($sformatf("read %0d of 0x%02h answered without an SRAM read", entry.serial, entry.address));
        return;
      end
      sram_code = read_code[entry.serial];
      read_code.delete(entry.serial);
      decode(sram_code, expected_data, expected_status);
      if (data !== expected_data || status != expected_status)
        fail($sformatf("read %0d of 0x%02h: data %030h status %0d, the SRAM word %032h decodes to %030h status %0d",
                       entry.serial, entry.address, data, status, sram_code, expected_data, expected_status));
      if (entry.count != 0 && !read_allowed(entry, sram_code))
        fail($sformatf("read %0d of 0x%02h: SRAM word %032h, expected %032h%s", entry.serial, entry.address,
                       sram_code, entry.options[0], entry.count > 1 ? " or another candidate" : ""));
      if (entry.count == 0) reads_unknown++;
      else reads_checked++;
      if (writes_to[entry.address] == entry.writes_before) store_one(entry.address, sram_code);
      return;
    end

    if (entry.count == 0) begin
      reads_unknown++;
      return;
    end
    match = 1'b0;
    kept  = 0;
    for (int k = 0; k < entry.count; k++) begin
      decode(entry.options[k], expected_data, expected_status);
      if (data === expected_data && (status == expected_status
          || (expected_status == STATUS_CORRECTED && status == STATUS_CLEAN && scrub_possible_at >= entry.stored_at))) begin
        match = 1'b1;
        keep[kept++] = status == expected_status ? entry.options[k] : corrected_code(entry.options[k]);
      end
    end
    reads_checked++;
    if (!match) begin
      decode(entry.options[0], expected_data, expected_status);
      fail($sformatf("read %0d of 0x%02h: data %030h status %0d, expected %030h status %0d%s", entry.serial,
                     entry.address, data, status, expected_data, expected_status,
                     entry.count > 1 ? " or another candidate" : ""));
      return;
    end
    if (writes_to[entry.address] == entry.writes_before && kept < stored_count[entry.address]) begin
      stored_count[entry.address] = kept;
      for (int k = 0; k < kept; k++) stored[entry.address][k] = keep[k];
    end
  endfunction

  // Writes not yet known to be done when a reset hits may or may not have reached the SRAM.
  // Their results are done in request order, so a word ends with its old content or that of
  // one of them.
  function automatic void discard_requests();
    bit seen [256];

    foreach (seen[a]) seen[a] = 1'b0;
    foreach (pending_writes[k]) begin
      int address;
      address = pending_writes[k].address;
      if (!seen[address]) begin
        seen[address]         = 1'b1;
        stored_count[address] = pending_writes[k].before_count;
        stored[address]       = pending_writes[k].prior;
      end
    end
    foreach (pending_writes[k]) store_add(pending_writes[k].address, pending_writes[k].code);
    foreach (seen[a]) if (seen[a]) class_status[a] = -1;
    foreach (seen[a]) if (seen[a]) stored_at[a] = $realtime;

    dropped += expected.size();
    expected.delete();
    pending_writes.delete();
    host_epoch_first = serial;
  endfunction

  // counts of host reads, both as presented and as accepted
  longint presented_corrected = 0;
  longint presented_uncorrectable = 0;
  longint accepted_corrected = 0;
  longint accepted_uncorrectable = 0;

  // scrub findings, from the SRAM check or from a directed test
  typedef struct {
    realtime  found_at;
    bit [7:0] address;
    check_t   syndrome;
    bit       uncorrectable;
  } finding_t;

  realtime  corrected_times [$];
  realtime  uncorrectable_times [$];
  realtime  pass_times [$];
  finding_t findings [$];
  int       log_next = 0;
  int       log_taken = 0;
  realtime  log_pop_times [$];
  realtime  log_optional_from = 1.0e12;
  realtime  log_optional_until = -1.0e12;

  // last values read, for the checks that hold without the SRAM check
  longint last_scrub_corrected = -1;
  longint last_scrub_uncorrectable = -1;
  longint last_scrub_passes = -1;
  realtime last_scrub_read_at = -1.0e9;
  bit     log_directed = 1'b0;
  logic [31:0] log_expected [$];

  function automatic void add_finding(input realtime found_at, input bit [7:0] address, input check_t value,
                                      input bit uncorrectable);
    finding_t finding;
    finding.found_at      = found_at;
    finding.address       = address;
    finding.syndrome      = value;
    finding.uncorrectable = uncorrectable;
    findings.push_back(finding);
    if (uncorrectable) uncorrectable_times.push_back(found_at);
    else corrected_times.push_back(found_at);
  endfunction

  function automatic longint count_until(ref realtime times [$], input realtime limit);
    int k;
    k = times.size();
    while (k > 0 && times[k-1] > limit) k--;
    return k;
  endfunction

  function automatic longint pops_before(input realtime limit);
    int k;
    k = log_pop_times.size();
    while (k > 0 && log_pop_times[k-1] >= limit) k--;
    return k;
  endfunction

  // A memory reset clears the counters and the log. A reset of either domain empties the log
  // and keeps it in reset until both link resets are released.
  // Findings up to the edge at which the memory reset takes effect are cleared with the
  // counters. A fast memory domain may count again before the reset reaches the host side.
  function automatic void drop_until(ref realtime times [$], input realtime limit);
    while (times.size() != 0 && times[0] <= limit) void'(times.pop_front());
  endfunction

  function automatic void memory_reset_findings();
    realtime limit;
    limit = mem_reset_at + 3 * mem_slow() + 0.002;
    drop_until(corrected_times, limit);
    drop_until(uncorrectable_times, limit);
    drop_until(pass_times, limit);
  endfunction

  int      log_next_before_reset = 0;
  realtime log_reset_at = -1.0e9;

  // The log is emptied after the reset falls, and findings from just before it on may or may
  // not be kept, as the memory domain may log again before the reset reaches the host side.
  function automatic void log_reset_start(input realtime fall);
    realtime cutoff;
    log_next_before_reset = log_next;
    log_reset_at          = $realtime;
    cutoff                = fall - SCRUB_LATENCY * mem_slow();
    while (log_next < findings.size() && findings[log_next].found_at < cutoff) log_next++;
    if (cutoff < log_optional_from || log_optional_until < $realtime) log_optional_from = cutoff;
    log_optional_until = 1.0e12;
    log_taken          = 0;
    log_pop_times.delete();
  endfunction

  function automatic void log_reset_end();
    log_optional_until = $realtime + link_tail() + SCRUB_LATENCY * mem_slow();
  endfunction

  function automatic bit log_optional(input int index);
    return findings[index].found_at >= log_optional_from && findings[index].found_at <= log_optional_until;
  endfunction

  // An entry may be missing only if the log could have been full when it was found, counting
  // as read only the entries taken well before that.
  function automatic bit log_may_drop(input int index);
    realtime found_at;
    found_at = findings[index].found_at;
    if (log_optional(index)) return 1'b1;
    return log_taken - pops_before(found_at - mem_slow()) >= LOG_DEPTH;
  endfunction

  function automatic bit log_must_drop(input int index);
    realtime found_at;
    found_at = findings[index].found_at;
    if (log_optional(index)) return 1'b0;
    return log_taken - pops_before(found_at + (SCRUB_LATENCY + 1) * mem_slow()) >= LOG_DEPTH;
  endfunction

  function automatic void check_log_read(input logic [31:0] value, input realtime accepted_at);
    realtime newest;

    if (value[30:17] != 0 || (!value[31] && value != 0))
      fail_rule("LOG read with bits other than the entry's fields set", $sformatf(": 0x%08h", value));

    if (log_directed) begin
      logic [31:0] want;
      want = log_expected.size() != 0 ? log_expected.pop_front() : 32'd0;
      if (value != want) fail($sformatf("LOG read 0x%08h, expected 0x%08h", value, want));
      return;
    end
    if (!INTERNAL) return;

    // visible entries were found two to three host cycles and the scrub latency earlier
    newest = accepted_at - 2 * host_period + 0.002;

    // A read accepted just before a memory reset, or before the reset has reached the log,
    // returns its data after it, when the findings before the reset are no longer tracked, so
    // only the entry itself is matched.
    if (accepted_at < log_reset_at || log_reset_at < later(host_reset_at, mem_reset_at)) begin
      bit found;
      found = !value[31];
      for (int k = log_next_before_reset; k < findings.size() && !found; k++)
        found = findings[k].found_at <= newest && findings[k].address == value[7:0]
                && findings[k].syndrome == value[15:8] && findings[k].uncorrectable == value[16];
      if (!found) fail_rule("LOG entry that matches no scrub finding", $sformatf(": 0x%08h", value));
      return;
    end
    if (value[31]) begin
      int k, first;
      // A word that keeps its error is found again on every walk, so a match that the log must
      // have dropped is passed over for a later one.
      k     = log_next;
      first = -1;
      while (k < findings.size() && findings[k].found_at <= newest
             && !(findings[k].address == value[7:0] && findings[k].syndrome == value[15:8]
                  && findings[k].uncorrectable == value[16] && !log_must_drop(k))) begin
        if (first < 0 && findings[k].address == value[7:0] && findings[k].syndrome == value[15:8]
            && findings[k].uncorrectable == value[16]) first = k;
        k++;
      end
      if ((k >= findings.size() || findings[k].found_at > newest) && first >= 0) k = first;
      if (k >= findings.size() || findings[k].found_at > newest) begin
        // a finding made around a reset may show after an empty read has passed it
        for (int j = log_next - 1; j >= 0 && log_optional(j); j--)
          if (findings[j].address == value[7:0] && findings[j].syndrome == value[15:8]
              && findings[j].uncorrectable == value[16]) begin
            log_taken++;
            log_pop_times.push_back(accepted_at);
            return;
          end
        fail_rule("LOG entry that matches no scrub finding", $sformatf(": 0x%08h (address 0x%02h, syndrome 0x%02h, %s)",
                  value, value[7:0], value[15:8], value[16] ? "uncorrectable" : "correctable"));
        return;
      end
      for (int j = log_next; j < k; j++)
        if (!log_may_drop(j))
          fail_rule("LOG skipped a finding while it had room", $sformatf(": 0x%02h (syndrome 0x%02h) found at %0.3f ns",
                    findings[j].address, findings[j].syndrome, findings[j].found_at));
      if (log_must_drop(k))
        fail_rule("LOG entry for a finding made while the log was full", $sformatf(": 0x%02h found at %0.3f ns",
                  value[7:0], findings[k].found_at));
      log_next = k + 1;
      log_taken++;
      log_pop_times.push_back(accepted_at);
    end else begin
      realtime visible;
      visible = accepted_at - 3 * host_period - (SCRUB_LATENCY + 1) * mem_slow();
      while (log_next < findings.size() && findings[log_next].found_at < visible) begin
        if (!log_may_drop(log_next))
          fail_rule("LOG read empty while a finding with room in the log was never taken",
                    $sformatf(": 0x%02h (syndrome 0x%02h) found at %0.3f ns", findings[log_next].address,
                              findings[log_next].syndrome, findings[log_next].found_at));
        log_next++;
      end
    end
  endfunction

  // Counters reach the register port through synchronizers, so a read shows them as they were
  // two to three host cycles before it was accepted. The bounds are taken when the read is
  // accepted, because a memory reset before its data returns clears the history.
  function automatic void count_bounds(ref realtime times [$], input realtime accepted_at, output longint low,
                                       output longint high);
    realtime early, late;
    early = accepted_at - 3 * host_period - SCRUB_LATENCY * mem_slow() - 0.002;
    late  = accepted_at - 2 * host_period + 0.002;
    low   = count_until(times, early);
    high  = count_until(times, late);
    if (mem_reset_at > early - 1.0 || mem_release_at > early - 1.0) low = 0;
  endfunction

  function automatic void check_count(input string name, input longint value, input longint low, input longint high,
                                      input bit wraps);
    if (wraps) begin
      if (high - low < 65536 && !((value - low) % 65536 >= 0 && (value - low + 65536) % 65536 <= high - low))
        fail_rule($sformatf("%s outside the scrub engine's count", name),
                  $sformatf(": read %0d, count %0d to %0d (mod 65536)", value, low % 65536, high % 65536));
    end else if (value < saturate(low) || value > saturate(high))
      fail_rule($sformatf("%s outside the scrub engine's count", name),
                $sformatf(": read %0d, count %0d to %0d", value, saturate(low), saturate(high)));
  endfunction

  // register port
  typedef struct {
    longint      id;
    bit          write;
    int          index;
    logic [31:0] value;
  } register_op_t;

  typedef struct {
    longint      id;
    int          index;
    realtime     accepted_at;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] low;
    logic [31:0] high;
    bit          busy_known;
    bit          busy;
    bit          inject_either;
    bit          unchecked;
    longint      count_low [2];
    longint      count_high [2];
    int          drops;
    bit          drops_settled;
  } register_read_t;

  register_op_t   register_ops [$];
  register_op_t   register_current;
  bit             register_taken = 1'b0;
  longint         register_next_id = 0;
  longint         register_done_id = -1;
  logic [31:0]    register_result [longint];
  bit             register_result_valid [longint];
  register_read_t register_pending [$];
  bit             register_wait_rvalid = 1'b0;
  register_read_t register_in_flight;
  longint         register_reads = 0;
  longint         register_writes = 0;
  int             register_stalls = 0;

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      REG_CONTROL:        return 32'h0000_0107;
      REG_SCRUB_INTERVAL: return 32'h0000_ffff;
      2, 3, 4:            return 32'hffff_ffff;
      5:                  return 32'h00ff_ffff;
      REG_INJECT_CHECK:   return 32'h0000_00ff;
      default:            return 32'hffff_ffff;
    endcase
  endfunction

  function automatic void accept_register();
    register_read_t read;
    int             index;

    index = register_current.index;
    // an access taken while a host reset is still reaching the port is undone by the reset
    if (register_current.write) begin
      register_writes++;
      if ($realtime - host_reset_at <= host_closing()) begin
        register_result[register_current.id]       = '0;
        register_result_valid[register_current.id] = 1'b1;
        register_done_id                           = register_current.id;
        return;
      end
      case (index)
        REG_CONTROL: begin
          if (control_scrub && !register_current.value[0]) scrub_off_at = $realtime;
          control_scrub       = register_current.value[0];
          control_inject      = register_current.value[2:1];
          inject_once_pending = 1'b0;
          settings_written_at = $realtime;
        end
        REG_SCRUB_INTERVAL: begin
          scrub_interval      = register_current.value[15:0];
          settings_written_at = $realtime;
        end
        2, 3, 4: inject_data[32*(index-2) +: 32] = register_current.value;
        5: inject_data[119:96] = register_current.value[23:0];
        REG_INJECT_CHECK: inject_check = register_current.value[7:0];
        default: ;
      endcase
      register_result[register_current.id]       = '0;
      register_result_valid[register_current.id] = 1'b1;
      register_done_id                           = register_current.id;
      return;
    end

    register_reads++;
    read.id            = register_current.id;
    read.index         = index;
    read.accepted_at   = $realtime;
    read.mask          = 32'hffff_ffff;
    read.expected      = '0;
    read.busy_known    = 1'b0;
    read.busy          = 1'b0;
    read.inject_either = 1'b0;
    read.unchecked     = $realtime - host_reset_at <= host_closing();
    case (index)
      REG_CONTROL: begin
        read.expected = {29'd0, control_inject, control_scrub};
        // busy rises with a settings write and falls once the copy is acknowledged
        if ($realtime - settings_written_at <= host_period + 0.002) begin
          read.busy_known = 1'b1;
          read.busy       = 1'b1;
        end else if ($realtime - settings_written_at > 3 * host_period + 4 * mem_slow() && !in_reset()
                     && $realtime > busy_free_at) begin
          read.busy_known = 1'b1;
          read.busy       = 1'b0;
        end
        // A one-shot injection clears when its write leaves the host domain, and a read at that
        // same edge still sees it.
        read.inject_either = inject_once_pending && ready_earlier <= inject_once_used_at;
      end
      REG_SCRUB_INTERVAL: read.expected = {16'd0, scrub_interval};
      2, 3, 4:            read.expected = inject_data[32*(index-2) +: 32];
      5:                  read.expected = {8'd0, inject_data[119:96]};
      REG_INJECT_CHECK:   read.expected = {24'd0, inject_check};
      REG_SCRUB_COUNTS: begin
        count_bounds(corrected_times, $realtime, read.count_low[0], read.count_high[0]);
        count_bounds(uncorrectable_times, $realtime, read.count_low[1], read.count_high[1]);
      end
      REG_SCRUB_PASSES: count_bounds(pass_times, $realtime, read.count_low[0], read.count_high[0]);
      REG_READ_COUNTS: begin
        read.low           = {count16(accepted_uncorrectable), count16(accepted_corrected)};
        read.high          = {count16(presented_uncorrectable), count16(presented_corrected)};
        read.drops         = read_drops;
        read.drops_settled = !closing();
      end
      default: ;
    endcase
    register_pending.push_back(read);
  endfunction

  function automatic void check_register_read(input register_read_t read, input logic [31:0] value);
    logic [31:0] expected_value;
    if (read.unchecked) return;
    case (read.index)
      REG_CONTROL: begin
        expected_value = read.expected;
        if (read.inject_either && value[2:1] == 2'd1) expected_value[2:1] = 2'd1;
        if (value[7:0] != expected_value[7:0] || value[31:9] != 0)
          fail_rule("CONTROL read other than written", $sformatf(": 0x%08h, expected scrub %0d inject %0d", value,
                                                                 expected_value[0], expected_value[2:1]));
        if (read.busy_known && value[8] != read.busy)
          fail_rule(read.busy ? "CONTROL.busy low right after a settings write"
                    : "CONTROL.busy high after the longest copy of the settings");
      end
      REG_READ_COUNTS: begin
        // a response dropped unseen by a memory reset was counted, and shows here once
        int excess [2];
        excess[0] = int'(value[15:0]) > int'(read.high[15:0]) ? int'(value[15:0]) - int'(read.high[15:0]) : 0;
        excess[1] = int'(value[31:16]) > int'(read.high[31:16]) ? int'(value[31:16]) - int'(read.high[31:16]) : 0;
        if (excess[0] + excess[1] <= read.drops) begin
          read.high[15:0]         += 16'(excess[0]);
          read.high[31:16]        += 16'(excess[1]);
          presented_corrected     += excess[0];
          accepted_corrected      += excess[0];
          presented_uncorrectable += excess[1];
          accepted_uncorrectable  += excess[1];
          if (read.drops_settled) read_drops -= read.drops;
        end
        if (value[15:0] < read.low[15:0] || value[15:0] > read.high[15:0])
          fail_rule("READ_COUNTS corrected outside the corrected reads returned",
                    $sformatf(": read %0d, returned %0d to %0d", value[15:0], read.low[15:0], read.high[15:0]));
        if (value[31:16] < read.low[31:16] || value[31:16] > read.high[31:16])
          fail_rule("READ_COUNTS uncorrectable outside the uncorrectable reads returned",
                    $sformatf(": read %0d, returned %0d to %0d", value[31:16], read.low[31:16], read.high[31:16]));
      end
      REG_SCRUB_COUNTS: begin
        if (INTERNAL) begin
          check_count("SCRUB_COUNTS corrected", value[15:0], read.count_low[0], read.count_high[0], 1'b0);
          check_count("SCRUB_COUNTS uncorrectable", value[31:16], read.count_low[1], read.count_high[1], 1'b0);
        end
        if (mem_reset_at < last_scrub_read_at && mem_release_at < last_scrub_read_at) begin
          if (value[15:0] < last_scrub_corrected || value[31:16] < last_scrub_uncorrectable)
            fail_rule("SCRUB_COUNTS went down with no memory reset",
                      $sformatf(": from %0d/%0d to %0d/%0d", last_scrub_corrected, last_scrub_uncorrectable,
                                value[15:0], value[31:16]));
        end
        last_scrub_corrected     = value[15:0];
        last_scrub_uncorrectable = value[31:16];
        last_scrub_read_at       = read.accepted_at;
      end
      REG_SCRUB_PASSES: begin
        if (value[31:16] != 0) fail($sformatf("SCRUB_PASSES read 0x%08h, bits 31:16 set", value));
        if (INTERNAL) check_count("SCRUB_PASSES", value[15:0], read.count_low[0], read.count_high[0], 1'b1);
        last_scrub_passes = value[15:0];
      end
      REG_LOG: check_log_read(value, read.accepted_at);
      default: begin
        if (value != read.expected)
          fail($sformatf("register %0d read 0x%08h, expected 0x%08h", read.index, value, read.expected));
      end
    endcase
  endfunction

  // host monitor
  bit           response_held = 1'b0;
  logic [121:0] held_response;
  bit           previous_valid = 1'b0;
  bit           previous_taken = 1'b0;
  bit           ready_seen_after_reset = 1'b1;

  always @(posedge clk_host) begin
    host_cycles++;

    if (checking) begin
      // no port accepts a transfer while the logic behind it is in reset
      settle_resets();
      if (ports_shut() && host_req_ready) fail_rule("host_req_ready high after a reset took effect");
      if (ports_shut() && host_rsp_valid) fail_rule("host_rsp_valid high after a reset took effect");
      if (!rst_host_n && $realtime - host_reset_at > host_closing() && cfg_ready)
        fail_rule("cfg_ready high after rst_host_n took effect");
      if (host_req_ready && (($realtime - host_release_at < host_period + 0.002
                              && host_release_at - host_reset_at > host_closing())
                             || ($realtime - mem_release_at < host_period + 0.002
                                 && mem_release_at - mem_reset_at > mem_closing())))
        fail_rule("host_req_ready high in the first host cycle after a reset release");
      if (!in_reset() && !ready_seen_after_reset && ready_due > 0 && $realtime > ready_due)
        fail_rule("host_req_ready still low long after a reset release");
      ready_earlier = last_ready_at;
      if (host_req_ready) begin
        last_ready_at = $realtime;
        if (!ready_seen_after_reset && !in_reset() && !closing()) begin
          ready_seen_after_reset = 1'b1;
          settle_at              = $realtime;
          settle_resets();
`ifdef ECCDP_TB_INTERNAL
          u_sram_check.adopt_shadow();
`endif
        end
      end

      // register port: other accesses are accepted, and cfg_ready falls only for a settings
      // write while the last settings write is not acknowledged
      if (cfg_valid && rst_host_n && $realtime > cfg_open_at) begin
        bit settings_write;
        settings_write = cfg_write && (cfg_addr == REG_CONTROL || cfg_addr == REG_SCRUB_INTERVAL);
        if (!settings_write && !cfg_ready)
          fail_rule("cfg_ready low for an access other than a settings write");
        if (settings_write && !cfg_ready) register_stalls++;
        if (settings_write && cfg_ready && $realtime - settings_written_at <= host_period + 0.002)
          fail_rule("settings write accepted in the cycle after another settings write");
        if (settings_write && !cfg_ready && $realtime - settings_written_at > 3 * host_period + 4 * mem_slow()
            && !in_reset() && $realtime > busy_free_at)
          fail_rule("settings write held off long after the last settings write");
      end

      // read data one cycle after the read was accepted
      if (register_wait_rvalid) begin
        register_wait_rvalid = 1'b0;
        if (!rst_host_n || $realtime - host_reset_at <= host_closing()) begin
          if (cfg_rvalid && $realtime - host_reset_at > host_closing())
            fail_rule("cfg_rvalid high after rst_host_n took effect");
          register_result[register_in_flight.id]       = cfg_rvalid ? cfg_rdata : '0;
          register_result_valid[register_in_flight.id] = cfg_rvalid;
          register_done_id                             = register_in_flight.id;
        end else if (!cfg_rvalid) begin
          if (!near_reset(link_tail()))
            fail($sformatf("no cfg_rvalid one cycle after the read of register %0d", register_in_flight.index));
          register_result[register_in_flight.id]       = '0;
          register_result_valid[register_in_flight.id] = 1'b0;
          register_done_id                             = register_in_flight.id;
        end else begin
          check_register_read(register_in_flight, cfg_rdata);
          register_result[register_in_flight.id]       = cfg_rdata;
          register_result_valid[register_in_flight.id] = 1'b1;
          register_done_id                             = register_in_flight.id;
        end
      end else begin
        if (cfg_rvalid) fail_rule("cfg_rvalid high with no read accepted in the cycle before");
        if (!cfg_rvalid && cfg_rdata != 0) fail_rule("cfg_rdata not zero while cfg_rvalid is low");
      end

      // responses as presented, before a register read at this edge samples the counts
      if (host_rsp_valid && (!previous_valid || previous_taken)) begin
        if (host_rsp_status == STATUS_CORRECTED) presented_corrected++;
        if (host_rsp_status == STATUS_UNCORRECTABLE) presented_uncorrectable++;
      end
      previous_valid = host_rsp_valid;
      previous_taken = host_rsp_valid && host_rsp_ready;

      if (cfg_valid && cfg_ready) begin
        register_taken = 1'b1;
        accept_register();
        if (!register_current.write) begin
          register_in_flight   = register_pending.pop_front();
          register_wait_rvalid = 1'b1;
        end
      end

      // requests
      if (host_req_valid && host_req_ready) begin
        record_request();
        request_taken = 1'b1;
      end

      // responses
      if (response_held && !in_reset() && !closing()) begin
        if (!host_rsp_valid) fail("host_rsp_valid dropped before host_rsp_ready");
        else if ({host_rsp_status, host_rsp_data} !== held_response)
          fail("response changed while waiting for host_rsp_ready");
      end
      response_held = host_rsp_valid && !host_rsp_ready;
      held_response = {host_rsp_status, host_rsp_data};
      if (host_rsp_valid && host_rsp_ready) begin
        if (host_rsp_status == STATUS_CORRECTED) accepted_corrected++;
        if (host_rsp_status == STATUS_UNCORRECTABLE) accepted_uncorrectable++;
        if (host_rsp_status == 2'd3) fail("host_rsp_status 3");
        else responses_by_status[host_rsp_status]++;
        check_response(host_rsp_data, host_rsp_status);
      end

      if (scrub_possible()) scrub_possible_at = $realtime;
    end
  end

  // Outputs come from registers, so an input change between clock edges must not move them.
  // cfg_ready is the exception for cfg_write and cfg_addr, since the port holds off only
  // settings writes while busy.
  logic [159:0] outputs_before;
  logic [3:0]   cfg_select_before;

  function automatic logic [159:0] outputs_now();
    return {host_req_ready, host_rsp_valid, host_rsp_status, host_rsp_data, cfg_ready, cfg_rvalid, cfg_rdata};
  endfunction

  // host and register port drivers, inputs change on the falling edge
  task automatic present(input request_t request);
    if (expected.size() == 0 && !host_req_valid) last_progress = host_cycles;
    current        = request;
    host_req_write = request.write;
    host_req_addr  = request.address;
    host_req_data  = request.data;
    host_req_valid = 1'b1;
  endtask

  task automatic drive();
    logic [159:0] after;
    bit           select_changed;

    forever begin
      @(negedge clk_host);
      outputs_before = outputs_now();

      if (host_req_valid && request_taken) host_req_valid = 1'b0;
      request_taken = 1'b0;
      if (!host_req_valid) begin
        if (directed.size() != 0) present(directed.pop_front());
        else if (!hold_request && issued < issue_limit && $urandom % 100 >= gap_percent) begin
          present(make_request());
          issued++;
        end
      end
      host_rsp_ready = ready_force >= 0 ? ready_force[0] : ($urandom % 100 < ready_percent);

      select_changed = 1'b0;
      if (cfg_valid && register_taken) cfg_valid = 1'b0;
      register_taken = 1'b0;
      if (!cfg_valid && register_ops.size() != 0) begin
        register_current = register_ops.pop_front();
        select_changed   = cfg_write != register_current.write || cfg_addr != 4'(register_current.index);
        cfg_write        = register_current.write;
        cfg_addr         = 4'(register_current.index);
        cfg_wdata        = register_current.write ? register_current.value : 32'($urandom);
        cfg_valid        = 1'b1;
      end

      #0.001;
      after = outputs_now();
      if (checking && !near_reset(2 * host_period) && after != outputs_before) begin
        if (select_changed && {after[159:34], after[32:0]} == {outputs_before[159:34], outputs_before[32:0]}) ;
        else fail_rule("an output changed between clock edges after an input change");
      end
    end
  endtask

  task automatic register_access(input bit write, input int index, input logic [31:0] value,
                                 output logic [31:0] data, output bit valid);
    register_op_t op;
    op.id    = register_next_id++;
    op.write = write;
    op.index = index;
    op.value = value;
    register_ops.push_back(op);
    while (register_done_id < op.id) @(negedge clk_host);
    data  = register_result[op.id];
    valid = register_result_valid[op.id];
    register_result.delete(op.id);
    register_result_valid.delete(op.id);
  endtask

  task automatic reg_write(input int index, input logic [31:0] value);
    logic [31:0] data;
    bit          valid;
    register_access(1'b1, index, value, data, valid);
  endtask

  task automatic reg_read(input int index, output logic [31:0] data);
    bit valid;
    register_access(1'b0, index, '0, data, valid);
  endtask

  // background register reads
  bit poll_enable = 1'b0;
  int poll_gap = 6;

  task automatic poll();
    forever begin
      logic [31:0] data;
      int          index;
      @(negedge clk_host);
      if (!poll_enable || register_ops.size() != 0 || $urandom % poll_gap != 0) continue;
      index = $urandom % 16;
      if (index == REG_LOG && (!INTERNAL || log_directed)) index = REG_SCRUB_COUNTS;
      reg_read(index, data);
    end
  endtask

  // sequencing helpers
  task automatic wait_host(input int cycles);
    repeat (cycles) @(negedge clk_host);
  endtask

  task automatic wait_mem(input int cycles);
    repeat (cycles) @(negedge clk_mem);
  endtask

  task automatic traffic(input longint count);
    issue_limit += count;
    while (issued < issue_limit || host_req_valid) @(negedge clk_host);
  endtask

  task automatic drain();
    while (expected.size() != 0 || host_req_valid || directed.size() != 0) @(negedge clk_host);
  endtask

  task automatic send(input bit write, input int address, input data_t data);
    request_t request;
    longint   count_then;
    request.write   = write;
    request.address = 8'(address);
    request.data    = data;
    count_then      = accepted;
    directed.push_back(request);
    while (accepted == count_then || host_req_valid) @(negedge clk_host);
  endtask

  // A write leaves the host domain in the cycle after it is accepted unless the request FIFO
  // is full. The injection settings are changed only once no write can still be waiting there.
  task automatic quiesce();
    realtime since;
    hold_request = 1'b1;
    while (host_req_valid || directed.size() != 0) @(negedge clk_host);
    since = $realtime;
    while (last_ready_at <= since) @(negedge clk_host);
  endtask

  task automatic resume();
    hold_request = 1'b0;
  endtask

  task automatic set_control(input bit scrub, input int inject);
    reg_write(REG_CONTROL, {29'd0, 2'(inject), scrub});
  endtask

  task automatic set_masks(input code_t mask);
    for (int k = 0; k < 3; k++) reg_write(REG_INJECT_DATA0 + k, mask[32*k +: 32]);
    reg_write(REG_INJECT_DATA0 + 3, {8'($urandom), mask[119:96]});
    reg_write(REG_INJECT_CHECK, {24'($urandom), mask[127:120]});
  endtask

  function automatic code_t random_mask(input int bits, input int where);
    code_t mask;
    mask = '0;
    while ($countones(mask) < bits) begin
      int position;
      case (where)
        0: position = $urandom % 120;
        1: position = 120 + $urandom % 8;
        default: position = $urandom % 128;
      endcase
      mask[position] = 1'b1;
    end
    return mask;
  endfunction

  // writes one word with the given error mask through a one-shot injection
  task automatic plant(input int address, input code_t mask);
    quiesce();
    set_masks(mask);
    set_control(control_scrub, 1);
    send(1'b1, address, {$urandom, $urandom, $urandom, $urandom} >> 8);
    resume();
  endtask

  // writes every word in a range with one mask, or clean when the mask is zero
  task automatic fill(input int first, input int last, input code_t mask);
    quiesce();
    if (mask != 0) begin
      set_masks(mask);
      set_control(control_scrub, 2);
    end else if (control_inject != 0) set_control(control_scrub, 0);
    for (int a = first; a <= last; a++) begin
      request_t request;
      request.write   = 1'b1;
      request.address = 8'(a);
      request.data    = {$urandom, $urandom, $urandom, $urandom} >> 8;
      directed.push_back(request);
    end
    hold_request = 1'b0;
    while (directed.size() != 0 || host_req_valid) @(negedge clk_host);
    if (mask != 0) begin
      quiesce();
      set_control(control_scrub, 0);
    end
    resume();
  endtask

  task automatic read_range(input int first, input int last);
    for (int a = first; a <= last; a++) begin
      request_t request;
      request.write   = 1'b0;
      request.address = 8'(a);
      request.data    = '0;
      directed.push_back(request);
    end
    drain();
  endtask

  task automatic wait_settings();
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      reg_read(REG_CONTROL, value);
      tries++;
    end while (value[8] && tries < 200);
    if (value[8]) fail("CONTROL.busy never cleared");
  endtask

  task automatic empty_log(output int entries);
    logic [31:0] value;
    entries = 0;
    do begin
      reg_read(REG_LOG, value);
      if (value[31]) entries++;
    end while (value[31] && entries < 1000);
  endtask

  // resets
  task automatic assert_reset(input string domain);
    if (verbose) $display("%t assert %s reset, response valid %0d status %0d, sampled valid %0d taken %0d", $realtime,
                          domain, host_rsp_valid, host_rsp_status, previous_valid, previous_taken);
    if (domain == "host" || domain == "all") begin
      rst_host_n    = 1'b0;
      host_reset_at = $realtime;
      host_resets++;
      reset_registers();
      zero_read_counts();
      counts_zero_at = $realtime + host_closing();
    end
    if (domain == "mem" || domain == "all") begin
      rst_mem_n    = 1'b0;
      mem_reset_at = $realtime;
      mem_resets++;
      clear_findings = 1'b1;
    end
    // the response loaded as the host end of the link reset asserts is counted but never seen
    if (domain == "mem") read_drops++;
    if (!settle_pending) first_fall = $realtime;
    settle_pending         = 1'b1;
    settle_at              = later(settle_at < 1.0e11 ? settle_at : -1.0e9,
                                   $realtime + (domain == "host" ? host_closing() : mem_closing()));
    ready_seen_after_reset = 1'b0;
    ready_due              = 1.0e12;
  endtask

  // The ports keep working until a reset reaches them, so the requests are discarded and the
  // scrub findings cleared once it has.

  function automatic void zero_read_counts();
    read_drops              = 0;
    presented_corrected     = 0;
    presented_uncorrectable = 0;
    accepted_corrected      = 0;
    accepted_uncorrectable  = 0;
  endfunction

  function automatic void settle_resets();
    if ($realtime > counts_zero_at) begin
      zero_read_counts();
      counts_zero_at = 1.0e12;
    end
    if (settle_pending && $realtime >= settle_at) begin
      settle_pending = 1'b0;
      settle_at      = 1.0e12;
      if (clear_findings) memory_reset_findings();
      clear_findings = 1'b0;
      discard_requests();
      log_reset_start(first_fall);
      if (!in_reset()) log_reset_end();
    end
  endfunction

  task automatic release_reset(input string domain);
    if (verbose) $display("%t release %s reset", $realtime, domain);
    if (domain == "host" || domain == "all") begin
      rst_host_n      = 1'b1;
      host_release_at = $realtime;
      if (scrub_off_at > $realtime) scrub_off_at = $realtime;
    end
    if (domain == "mem" || domain == "all") begin
      rst_mem_n      = 1'b1;
      mem_release_at = $realtime;
    end
    set_release_bounds();
    if (!in_reset()) begin
      if (!settle_pending) log_reset_end();
    end
    else ready_due = 1.0e12;
    last_progress = host_cycles;
  endtask

  // Registers start random in gate-level runs. The resets are held high for a few clocks
  // first, so the synchronizers drive 1 and asserting the resets gives the falling edge that
  // the asynchronous resets of gated registers need.
  task automatic reset_all();
    wait_mem(6);
    wait_host(6);
    @(negedge clk_host);
    assert_reset("all");
    wait_mem(2);
    wait_host(2);
    checking = 1'b1;
    wait_mem(8);
    wait_host(8);
    @(negedge clk_host);
    release_reset("all");
    while (!ready_seen_after_reset) @(negedge clk_host);
  endtask

  // clocks, the memory clock's period swept by +-drift so its phase walks across clk_host
  bit      started = 1'b0;
  realtime mem_phase = 0.0;

  initial begin
    wait (started);
    forever #(host_period / 2) clk_host = ~clk_host;
  end

  initial begin
    int direction, sweep, count;
    wait (started);
    #(mem_phase);
    direction = 1;
    count     = 0;
    sweep     = drift > 0 ? int'(host_period / (drift * mem_period)) + 1 : 1;
    forever begin
      #(mem_period / 2 * (1.0 + direction * drift));
      clk_mem = ~clk_mem;
      if (clk_mem) begin
        mem_cycles++;
        if (++count >= sweep) begin
          count     = 0;
          direction = -direction;
        end
      end
    end
  end

  initial begin
    wait (started);
    fork
      drive();
      poll();
    join_none
  end

  // watchdog
  localparam longint STALL_LIMIT = 20000;
  realtime time_limit = 0;

  initial begin
    wait (started);
    forever begin
      @(posedge clk_host);
      if ((expected.size() != 0 || host_req_valid) && host_cycles - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d host cycles, %0d reads outstanding", STALL_LIMIT,
                       expected.size()));
        finish_bench();
      end
      if (time_limit != 0 && $realtime > time_limit) begin
        fail("watchdog: time limit reached");
        finish_bench();
      end
      if (errors >= 30) begin
        fail("too many errors");
        finish_bench();
      end
    end
  end

  function automatic void finish_bench();
    $display("requests %0d (%0d writes), responses %0d, reads compared %0d, reads of unknown words %0d, dropped by resets %0d",
             accepted, accepted_writes, completed, reads_checked, reads_unknown, dropped);
    $display("responses clean %0d, corrected %0d, uncorrectable %0d; of them checked against the error class written %0d, %0d, %0d",
             responses_by_status[0], responses_by_status[1], responses_by_status[2], class_checked[0], class_checked[1],
             class_checked[2]);
    $display("register reads %0d, writes %0d, settings writes held off %0d cycles", register_reads, register_writes,
             register_stalls);
    $display("host resets %0d, memory resets %0d, host cycles %0d, memory cycles %0d", host_resets, mem_resets,
             host_cycles, mem_cycles);
`ifdef ECCDP_TB_INTERNAL
    u_sram_check.summarize();
    u_crossing_check.summarize();
`endif
    foreach (rule_count[rule])
      if (rule_count[rule] > 3) $display("BENCH FAIL rule failed %0d times: %s", rule_count[rule], rule);
    $display("FIGURE cycles %0d", host_cycles - start_cycle);
    if (errors + rule_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors + rule_errors);
    $finish;
  endfunction

`ifdef ECCDP_TB_DUMP
  string dump_file = "build/eccdp-tb/workload.saif";

  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(0, dut);
  end
`endif

  `include "eccdp_tb_tests.svh"

  // test sequence
  initial begin
    real period_ns, mem_period_ns, mem_ratio, drift_percent;
    int  count;

    build_columns();
    for (int a = 0; a < 256; a++) begin
      class_status[a] = -1;
      stored_count[a] = 0;
      stored_at[a]    = 0;
      writes_to[a]    = 0;
    end

    period_ns = 5.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    mem_ratio = 1.5;
    void'($value$plusargs("mem_ratio=%f", mem_ratio));
    mem_period_ns = period_ns * mem_ratio;
    void'($value$plusargs("mem_period_ns=%f", mem_period_ns));
    drift_percent = 0.2;
    void'($value$plusargs("drift_percent=%f", drift_percent));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose     = $test$plusargs("verbose");
    host_period = period_ns;
    mem_period  = mem_period_ns;
    drift       = drift_percent / 100.0;
    void'($urandom(seed));
    mem_phase = mem_period * ($urandom % 1000) / 1000.0;

    count = 3000;
    void'($value$plusargs("requests=%d", count));
    time_limit = (count * 60 + 400000) * (host_period > mem_period ? host_period : mem_period);
    $display("test %s, seed %0d, host period %0.3f ns, memory period %0.3f ns, drift %0.2f%%, %s configuration%s",
             test_name, seed, host_period, mem_period, drift_percent, LOG_DEPTH == 16 ? "full" : "reduced",
             INTERNAL ? ", SRAM and crossing checks" : "");

    started = 1'b1;
    reset_all();
    start_cycle = host_cycles;
    run_test(count);
    drain();
    wait_host(8);
    finish_bench();
  end

endmodule
