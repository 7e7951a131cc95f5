module eccdp_mem
  import eccdp_pkg::*;
#(
  parameter int  BANK_WIDTH     = 16,
  parameter int  RESPONSE_DEPTH = 8,
  localparam int REQUEST_W      = 1 + ADDR_W + CODE_W,
  localparam int USED_W         = $clog2(RESPONSE_DEPTH) + 1
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 reset_n,
  input  logic                 link_reset_n,

  output logic                 request_pop,
  input  logic [REQUEST_W-1:0] request_data,
  input  logic                 request_empty,

  output logic                 response_push,
  output logic [CODE_W-1:0]    response_data,
  input  logic [USED_W-1:0]    response_used,

  output logic                 log_push,
  output logic [LOG_W-1:0]     log_data,
  input  logic                 log_full,

  input  logic                 settings_request,
  output logic                 settings_acknowledge,
  input  logic                 settings_scrub,
  input  logic [15:0]          settings_interval,

  output logic [COUNT_W-1:0]   scrub_corrected_gray,
  output logic [COUNT_W-1:0]   scrub_uncorrectable_gray,
  output logic [COUNT_W-1:0]   scrub_passes_gray
);

  // scrub settings
  logic        request_synced, settings_load;
  logic        scrub_enable;
  logic [15:0] scrub_interval;

  eccdp_sync u_settings_request_sync (
    .clk    (clk),
    .reset_n(link_reset_n),
    .d      (settings_request),
    .q      (request_synced)
  );

  assign settings_load = request_synced != settings_acknowledge;

  always_ff @(posedge clk or negedge link_reset_n)
    if (!link_reset_n) settings_acknowledge <= 1'b0;
    else settings_acknowledge <= request_synced;

  eccdp_gated_reg_reset #(.WIDTH(17), .RESET_VALUE({1'b0, INTERVAL_RESET})) u_settings (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (link_reset_n),
    .enable     (settings_load),
    .d          ({settings_scrub, settings_interval}),
    .q          ({scrub_enable, scrub_interval})
  );

  // host request at the FIFO head
  logic              head_write;
  logic [ADDR_W-1:0] head_address;
  logic [CODE_W-1:0] head_code;

  assign {head_write, head_address, head_code} = request_data;

  // pipeline state
  logic              issue_valid, issue_write, issue_respond, issue_scrub;
  logic [ADDR_W-1:0] issue_address;
  logic [CODE_W-1:0] issue_code;
  logic              read_valid, read_respond, read_scrub;
  logic [ADDR_W-1:0] read_address;
  logic              capture_respond, capture_scrub;
  logic [ADDR_W-1:0] capture_address;
  logic [CODE_W-1:0] capture_code;
  logic              writeback_pending;
  logic [ADDR_W-1:0] writeback_address;
  logic [CODE_W-1:0] writeback_code;
  logic              scrub_busy, scrub_due, superseded;
  logic [ADDR_W-1:0] scrub_address;

  // selection, one SRAM access per cycle
  logic [USED_W-1:0] reads_in_flight;
  logic              response_room;
  logic              select_writeback, select_scrub, select_host, select;
  logic              host_write_hit;

  assign reads_in_flight = USED_W'(issue_respond) + USED_W'(read_respond) + USED_W'(capture_respond);
  assign response_room   = response_used + reads_in_flight < USED_W'(RESPONSE_DEPTH);

  assign select_writeback = writeback_pending;
  assign select_scrub     = !writeback_pending && scrub_due;
  assign select_host      = !writeback_pending && !scrub_due && !request_empty
                            && (head_write || response_room);
  assign select           = select_writeback || select_scrub || select_host;
  assign request_pop      = select_host;

  // issue stage, drives the SRAM inputs
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_scrub <= 1'b0;
    end else begin
      issue_valid <= select;
      issue_scrub <= select_scrub;
    end

  always_ff @(posedge clk or negedge link_reset_n)
    if (!link_reset_n) issue_respond <= 1'b0;
    else issue_respond <= select_host && !head_write;

  eccdp_gated_reg #(.WIDTH(1 + ADDR_W)) u_issue_address (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (select),
    .d          (select_writeback ? {1'b1, writeback_address}
                 : select_scrub   ? {1'b0, scrub_address}
                 :                  {head_write, head_address}),
    .q          ({issue_write, issue_address})
  );

  eccdp_gated_reg #(.WIDTH(CODE_W), .BANK_WIDTH(BANK_WIDTH)) u_issue_code (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (select_writeback || (select_host && head_write)),
    .d          (select_writeback ? writeback_code : head_code),
    .q          (issue_code)
  );

  // memories
  logic [CODE_W-1:0] sram_data;

  eccdp_sram u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .access    (issue_valid),
    .write     (issue_write),
    .address   (issue_address),
    .write_data(issue_code),
    .read_data (sram_data)
  );

  // read stage, the SRAM sampled the read at the last edge
  logic issue_read;

  assign issue_read = issue_valid && !issue_write;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_scrub <= 1'b0;
    end else begin
      read_valid <= issue_read;
      read_scrub <= issue_read && issue_scrub;
    end

  always_ff @(posedge clk or negedge link_reset_n)
    if (!link_reset_n) read_respond <= 1'b0;
    else read_respond <= issue_respond;

  eccdp_gated_reg #(.WIDTH(ADDR_W)) u_read_address (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (issue_read),
    .d          (issue_address),
    .q          (read_address)
  );

  // capture stage
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) capture_scrub <= 1'b0;
    else capture_scrub <= read_scrub;

  always_ff @(posedge clk or negedge link_reset_n)
    if (!link_reset_n) capture_respond <= 1'b0;
    else capture_respond <= read_respond;

  eccdp_gated_reg #(.WIDTH(ADDR_W)) u_capture_address (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (read_valid),
    .d          (read_address),
    .q          (capture_address)
  );

  // The code-word banks keep their functional gating in test mode, where the SRAM outputs are
  // unknown to a test pattern because the macros are not scanned. They then load only after a
  // read, which a pattern can keep out.
  eccdp_gated_reg #(.WIDTH(CODE_W), .BANK_WIDTH(BANK_WIDTH)) u_capture_code (
    .clk        (clk),
    .test_enable(1'b0),
    .enable     (read_valid),
    .d          (sram_data),
    .q          (capture_code)
  );

  assign response_push = capture_respond;
  assign response_data = capture_code;

  // scrub decode
  logic [CHECK_W-1:0] syndrome;
  logic [CODE_W-1:0]  corrected;
  logic [1:0]         status;
  logic               found_corrected, found_uncorrectable, writeback_load;

  eccdp_syndrome u_syndrome (
    .code    (capture_code),
    .syndrome(syndrome)
  );

  eccdp_correct u_correct (
    .code     (capture_code),
    .syndrome (syndrome),
    .corrected(corrected),
    .status   (status)
  );

  // a host write selected after the scrub read and before its write-back cancels it
  assign host_write_hit = select_host && head_write && head_address == scrub_address;

  assign found_corrected     = capture_scrub && status == STATUS_CORRECTED;
  assign found_uncorrectable = capture_scrub && status == STATUS_UNCORRECTABLE;
  assign writeback_load      = found_corrected && !superseded && !(scrub_busy && host_write_hit);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) writeback_pending <= 1'b0;
    else writeback_pending <= writeback_load;

  eccdp_gated_reg #(.WIDTH(CODE_W), .BANK_WIDTH(BANK_WIDTH)) u_writeback_code (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (writeback_load),
    .d          (corrected),
    .q          (writeback_code)
  );

  eccdp_gated_reg #(.WIDTH(ADDR_W)) u_writeback_address (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (writeback_load),
    .d          (capture_address),
    .q          (writeback_address)
  );

  // scrub engine
  // scrub_address stays on the word in flight until the scrub has finished
  logic        scrub_finish, scrub_wrap;
  logic [15:0] scrub_timer;

  assign scrub_due    = scrub_enable && !scrub_busy && scrub_timer == '0;
  assign scrub_finish = (capture_scrub && !writeback_load) || select_writeback;
  assign scrub_wrap   = scrub_address == ADDR_W'(WORDS - 1);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      scrub_busy <= 1'b0;
      superseded <= 1'b0;
    end else begin
      scrub_busy <= select_scrub || (scrub_busy && !scrub_finish);
      superseded <= !scrub_finish && !select_scrub && scrub_busy && (superseded || host_write_hit);
    end

  eccdp_gated_reg_reset #(.WIDTH(ADDR_W)) u_scrub_address (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (reset_n),
    .enable     (scrub_finish),
    .d          (scrub_address + 1'b1),
    .q          (scrub_address)
  );

  eccdp_gated_reg_reset #(.WIDTH(16)) u_scrub_timer (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (reset_n),
    .enable     (select_scrub || scrub_timer != '0),
    .d          (select_scrub ? (scrub_interval == '0 ? '0 : scrub_interval - 1'b1) : scrub_timer - 1'b1),
    .q          (scrub_timer)
  );

  // scrub counters, Gray coded for the register port
  logic [COUNT_W-1:0] corrected_count, uncorrectable_count, passes_count;
  logic [COUNT_W-1:0] corrected_next, uncorrectable_next, passes_next;
  logic               count_corrected, count_uncorrectable, count_pass;

  assign count_corrected     = found_corrected && ~&corrected_count;
  assign count_uncorrectable = found_uncorrectable && ~&uncorrectable_count;
  assign count_pass          = scrub_finish && scrub_wrap;

  assign corrected_next     = corrected_count + 1'b1;
  assign uncorrectable_next = uncorrectable_count + 1'b1;
  assign passes_next        = passes_count + 1'b1;

  eccdp_gated_reg_reset #(.WIDTH(2 * COUNT_W)) u_corrected_count (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (reset_n),
    .enable     (count_corrected),
    .d          ({corrected_next, corrected_next ^ (corrected_next >> 1)}),
    .q          ({corrected_count, scrub_corrected_gray})
  );

  eccdp_gated_reg_reset #(.WIDTH(2 * COUNT_W)) u_uncorrectable_count (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (reset_n),
    .enable     (count_uncorrectable),
    .d          ({uncorrectable_next, uncorrectable_next ^ (uncorrectable_next >> 1)}),
    .q          ({uncorrectable_count, scrub_uncorrectable_gray})
  );

  eccdp_gated_reg_reset #(.WIDTH(2 * COUNT_W)) u_passes_count (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (reset_n),
    .enable     (count_pass),
    .d          ({passes_next, passes_next ^ (passes_next >> 1)}),
    .q          ({passes_count, scrub_passes_gray})
  );

  // error log
  assign log_push = (found_corrected || found_uncorrectable) && !log_full;
  assign log_data = {found_uncorrectable, syndrome, capture_address};

endmodule
