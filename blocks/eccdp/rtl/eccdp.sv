module eccdp
  import eccdp_pkg::*;
#(
  parameter int REQUEST_DEPTH  = 8,
  parameter int RESPONSE_DEPTH = 8,
  parameter int LOG_DEPTH      = 16,
  parameter int BANK_WIDTH     = 16
) (
  input  logic                  clk_host,
  input  logic                  rst_host_n,
  input  logic                  clk_mem,
  input  logic                  rst_mem_n,
  input  logic                  test_mode,

  input  logic                  host_req_valid,
  output logic                  host_req_ready,
  input  logic                  host_req_write,
  input  logic [ADDR_W-1:0]     host_req_addr,
  input  logic [DATA_W-1:0]     host_req_data,

  output logic                  host_rsp_valid,
  input  logic                  host_rsp_ready,
  output logic [DATA_W-1:0]     host_rsp_data,
  output logic [1:0]            host_rsp_status,

  input  logic                  cfg_valid,
  output logic                  cfg_ready,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata
);

  localparam int REQUEST_W     = 1 + ADDR_W + CODE_W;
  localparam int REQUEST_USED  = $clog2(REQUEST_DEPTH) + 1;
  localparam int RESPONSE_USED = $clog2(RESPONSE_DEPTH) + 1;
  localparam int LOG_USED      = $clog2(LOG_DEPTH) + 1;

  // clocks
  logic mem_clock;

  eccdp_clocks u_clocks (
    .clk_host (clk_host),
    .clk_mem  (clk_mem),
    .test_mode(test_mode),
    .mem_clock(mem_clock)
  );

  // resets
  logic host_reset_n, mem_reset_n, count_reset_n;

  eccdp_reset_sync u_host_reset_sync (
    .clk          (clk_host),
    .async_reset_n(rst_host_n),
    .reset_n      (host_reset_n)
  );

  eccdp_reset_sync u_mem_reset_sync (
    .clk          (mem_clock),
    .async_reset_n(rst_mem_n),
    .reset_n      (mem_reset_n)
  );

  // the scrub counts keep counting through a host reset, so their host side
  // leaves reset with the memory domain only
  eccdp_reset_sync u_count_reset_sync (
    .clk          (clk_host),
    .async_reset_n(mem_reset_n),
    .reset_n      (count_reset_n)
  );

  // link reset handshake
  // A host reset holds the memory end in reset until the memory end answers a query, which it
  // does only while in reset. Only then does the host clear its scrub settings and open its
  // ports again, so the memory end can neither load a changing setting nor take a request that
  // the reset should have discarded.
  logic host_link_n, mem_link_n;
  logic link_hold, link_query, link_done, link_ack, query_synced, ack_synced, settings_reset_n;

  eccdp_sync u_link_ack_sync (
    .clk    (clk_host),
    .reset_n(1'b1),
    .d      (link_ack),
    .q      (ack_synced)
  );

  assign link_done = link_query && ack_synced && !host_link_n && host_reset_n;

  always_ff @(posedge clk_host) begin
    link_hold        <= !host_reset_n || (link_hold && !link_done);
    link_query       <= link_hold && !link_done && (link_query || !ack_synced);
    settings_reset_n <= !link_done;
  end

  eccdp_sync u_link_query_sync (
    .clk    (mem_clock),
    .reset_n(1'b1),
    .d      (link_query),
    .q      (query_synced)
  );

  always_ff @(posedge mem_clock) link_ack <= query_synced && !mem_link_n;

  // link resets, both ends of every crossing restart together
  // The memory end is released only after it has seen the host end in reset, and the host end
  // asserts only after the memory end and is released after it.
  eccdp_link_reset u_mem_link_sync (
    .clk           (mem_clock),
    .request_n     (mem_reset_n && host_reset_n && !link_hold),
    .domain_reset_n(mem_reset_n),
    .other_reset_n (host_link_n),
    .reset_n       (mem_link_n)
  );

  eccdp_reset_sync u_host_link_sync (
    .clk          (clk_host),
    .async_reset_n(mem_reset_n && mem_link_n),
    .reset_n      (host_link_n)
  );

  // crossings
  logic                     request_push, request_full, request_pop, request_empty;
  logic [REQUEST_W-1:0]     request_push_data, request_pop_data;
  logic [REQUEST_USED-1:0]  unused_request_used;
  logic                     response_push, response_full, response_pop, response_empty;
  logic [CODE_W-1:0]        response_push_data, response_pop_data;
  logic [RESPONSE_USED-1:0] response_used;
  logic                     log_push, log_full, log_pop, log_empty;
  logic [LOG_W-1:0]         log_push_data, log_pop_data;
  logic [LOG_USED-1:0]      unused_log_used;
  logic                     unused_response_full;

  assign unused_response_full = response_full;

  eccdp_async_fifo #(.WIDTH(REQUEST_W), .DEPTH(REQUEST_DEPTH), .BANK_WIDTH(BANK_WIDTH)) u_request_fifo (
    .write_clk    (clk_host),
    .write_reset_n(host_link_n),
    .test_mode    (test_mode),
    .push         (request_push),
    .push_data    (request_push_data),
    .full         (request_full),
    .used         (unused_request_used),
    .read_clk     (mem_clock),
    .read_reset_n (mem_link_n),
    .pop          (request_pop),
    .empty        (request_empty),
    .pop_data     (request_pop_data)
  );

  eccdp_async_fifo #(.WIDTH(CODE_W), .DEPTH(RESPONSE_DEPTH), .BANK_WIDTH(BANK_WIDTH)) u_response_fifo (
    .write_clk    (mem_clock),
    .write_reset_n(mem_link_n),
    .test_mode    (test_mode),
    .push         (response_push),
    .push_data    (response_push_data),
    .full         (response_full),
    .used         (response_used),
    .read_clk     (clk_host),
    .read_reset_n (host_link_n),
    .pop          (response_pop),
    .empty        (response_empty),
    .pop_data     (response_pop_data)
  );

  eccdp_async_fifo #(.WIDTH(LOG_W), .DEPTH(LOG_DEPTH), .BANK_WIDTH(LOG_W)) u_log_fifo (
    .write_clk    (mem_clock),
    .write_reset_n(mem_link_n),
    .test_mode    (test_mode),
    .push         (log_push),
    .push_data    (log_push_data),
    .full         (log_full),
    .used         (unused_log_used),
    .read_clk     (clk_host),
    .read_reset_n (host_link_n),
    .pop          (log_pop),
    .empty        (log_empty),
    .pop_data     (log_pop_data)
  );

  // host domain
  logic                settings_request, settings_acknowledge, settings_scrub;
  logic [15:0]         settings_interval;
  logic [COUNT_W-1:0]  scrub_corrected_gray, scrub_uncorrectable_gray, scrub_passes_gray;

  eccdp_host #(.BANK_WIDTH(BANK_WIDTH)) u_host (
    .clk                     (clk_host),
    .test_mode               (test_mode),
    .reset_n                 (host_reset_n),
    .link_reset_n            (host_link_n),
    .count_reset_n           (count_reset_n),
    .settings_reset_n        (settings_reset_n),
    .link_hold               (link_hold),
    .host_req_valid          (host_req_valid),
    .host_req_ready          (host_req_ready),
    .host_req_write          (host_req_write),
    .host_req_addr           (host_req_addr),
    .host_req_data           (host_req_data),
    .host_rsp_valid          (host_rsp_valid),
    .host_rsp_ready          (host_rsp_ready),
    .host_rsp_data           (host_rsp_data),
    .host_rsp_status         (host_rsp_status),
    .cfg_valid               (cfg_valid),
    .cfg_ready               (cfg_ready),
    .cfg_write               (cfg_write),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_rvalid              (cfg_rvalid),
    .cfg_rdata               (cfg_rdata),
    .request_push            (request_push),
    .request_data            (request_push_data),
    .request_full            (request_full),
    .response_pop            (response_pop),
    .response_data           (response_pop_data),
    .response_empty          (response_empty),
    .log_pop                 (log_pop),
    .log_data                (log_pop_data),
    .log_empty               (log_empty),
    .settings_request        (settings_request),
    .settings_acknowledge    (settings_acknowledge),
    .settings_scrub          (settings_scrub),
    .settings_interval       (settings_interval),
    .scrub_corrected_gray    (scrub_corrected_gray),
    .scrub_uncorrectable_gray(scrub_uncorrectable_gray),
    .scrub_passes_gray       (scrub_passes_gray)
  );

  // memory domain
  eccdp_mem #(.BANK_WIDTH(BANK_WIDTH), .RESPONSE_DEPTH(RESPONSE_DEPTH)) u_mem (
    .clk                     (mem_clock),
    .test_mode               (test_mode),
    .reset_n                 (mem_reset_n),
    .link_reset_n            (mem_link_n),
    .request_pop             (request_pop),
    .request_data            (request_pop_data),
    .request_empty           (request_empty),
    .response_push           (response_push),
    .response_data           (response_push_data),
    .response_used           (response_used),
    .log_push                (log_push),
    .log_data                (log_push_data),
    .log_full                (log_full),
    .settings_request        (settings_request),
    .settings_acknowledge    (settings_acknowledge),
    .settings_scrub          (settings_scrub),
    .settings_interval       (settings_interval),
    .scrub_corrected_gray    (scrub_corrected_gray),
    .scrub_uncorrectable_gray(scrub_uncorrectable_gray),
    .scrub_passes_gray       (scrub_passes_gray)
  );

endmodule
