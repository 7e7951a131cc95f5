module memctl
  import memctl_pkg::*;
#(
  parameter int NUM_QUEUES     = 4,
  parameter int QUEUE_DEPTH    = 16,
  parameter int ROB_DEPTH      = 64,
  parameter int FIFO_DEPTH     = 8,
  parameter int INFLIGHT_DEPTH = 16,
  parameter int HIT_LIMIT      = 8
) (
  input  logic              clk_host,
  input  logic              rst_host_n,
  input  logic              clk_ctl,
  input  logic              rst_ctl_n,
  input  logic              rst_phy_n,
  input  logic              test_mode,

  input  logic              host_cmd_valid,
  output logic              host_cmd_ready,
  input  logic              host_cmd_write,
  input  logic [ADDR_W-1:0] host_cmd_addr,
  input  logic [ID_W-1:0]   host_cmd_id,
  input  logic [DATA_W-1:0] host_cmd_wdata,
  input  logic [MASK_W-1:0] host_cmd_wmask,

  output logic              host_rsp_valid,
  input  logic              host_rsp_ready,
  output logic              host_rsp_write,
  output logic [ID_W-1:0]   host_rsp_id,
  output logic [DATA_W-1:0] host_rsp_data,

  output logic              phy_clk,
  output logic [2:0]        phy_cmd,
  output logic [BANK_W-1:0] phy_bank,
  output logic [ROW_W-1:0]  phy_row,
  output logic [COL_W-1:0]  phy_col,
  output logic [DATA_W-1:0] phy_wdata,
  output logic [MASK_W-1:0] phy_wmask,
  input  logic              phy_rdata_valid,
  input  logic [DATA_W-1:0] phy_rdata
);

  localparam int QUEUE_W    = NUM_QUEUES > 1 ? $clog2(NUM_QUEUES) : 1;
  localparam int ENTRY_W    = $clog2(QUEUE_DEPTH);
  localparam int TAG_W      = $clog2(ROB_DEPTH);
  localparam int LOCAL_W    = BANK_W - $clog2(NUM_QUEUES);
  localparam int REQUEST_W  = 1 + ADDR_W + ID_W + MASK_W + DATA_W;
  localparam int RESPONSE_W = 1 + ID_W + DATA_W;

  // resets
  logic host_reset_n, ctl_reset_n, phy_reset_n;
  logic host_link_n, ctl_link_n, host_link_seen;

  memctl_reset_sync u_host_reset_sync (
    .clk          (clk_host),
    .async_reset_n(rst_host_n),
    .reset_n      (host_reset_n)
  );

  memctl_reset_sync u_ctl_reset_sync (
    .clk          (clk_ctl),
    .async_reset_n(rst_ctl_n),
    .reset_n      (ctl_reset_n)
  );

  // the phy clock stops in reset, so the phy reset runs on clk_ctl, from which it is divided
  memctl_reset_sync u_phy_reset_sync (
    .clk          (clk_ctl),
    .async_reset_n(rst_phy_n),
    .reset_n      (phy_reset_n)
  );

  // The two ends of the host link must be in reset together, so that the FIFO pointers restart
  // together. The controller end waits until the host end has seen it in reset, and the host end
  // until the controller end has been released.
  memctl_link_sync u_ctl_link_sync (
    .clk          (clk_ctl),
    .async_reset_n(ctl_reset_n && host_reset_n),
    .far_n        (!host_link_seen),
    .reset_n      (ctl_link_n),
    .seen         ()
  );

  memctl_link_sync u_host_link_sync (
    .clk          (clk_host),
    .async_reset_n(host_reset_n && ctl_reset_n && ctl_link_n),
    .far_n        (ctl_link_n),
    .reset_n      (host_link_n),
    .seen         (host_link_seen)
  );

  // clocks
  logic phy_clock;
  logic phase;

  memctl_clocks u_clocks (
    .clk_ctl  (clk_ctl),
    .test_mode(test_mode),
    .reset_n  (phy_reset_n),
    .phy_clock(phy_clock),
    .phase    (phase)
  );

  assign phy_clk = phy_clock;

  // host requests
  logic                 request_full, request_empty;
  logic [REQUEST_W-1:0] request_data;
  logic                 accept;

  assign host_cmd_ready = host_link_n && !request_full;

  memctl_async_fifo #(.WIDTH(REQUEST_W), .DEPTH(FIFO_DEPTH)) u_request_fifo (
    .write_clk    (clk_host),
    .write_reset_n(host_link_n),
    .test_mode    (test_mode),
    .push         (host_cmd_valid && host_cmd_ready),
    .push_data    ({host_cmd_write, host_cmd_addr, host_cmd_id, host_cmd_wmask, host_cmd_wdata}),
    .full         (request_full),
    .read_clk     (clk_ctl),
    .read_reset_n (ctl_link_n),
    .pop          (accept),
    .empty        (request_empty),
    .pop_data     (request_data)
  );

  logic              request_write;
  logic [ADDR_W-1:0] request_address;
  logic [ID_W-1:0]   request_id;
  logic [MASK_W-1:0] request_mask;
  logic [DATA_W-1:0] request_wdata;
  logic [ROW_W-1:0]  request_row;
  logic [BANK_W-1:0] request_bank;
  logic [COL_W-1:0]  request_col;
  logic [QUEUE_W-1:0] request_queue;

  assign {request_write, request_address, request_id, request_mask, request_wdata} = request_data;
  assign {request_row, request_bank, request_col} = request_address[ROW_W+BANK_W+COL_W-1:0];
  assign request_queue = NUM_QUEUES > 1 ? QUEUE_W'(request_bank >> LOCAL_W) : '0;

  // beat address bits above the device range are ignored
  logic unused_address;
  assign unused_address = ^request_address[ADDR_W-1:ROW_W+BANK_W+COL_W];

  // command queues
  logic [NUM_BANKS-1:0]                   bank_open, column_ready, precharge_ready;
  logic [NUM_BANKS-1:0]                   activate_ready, streak_limit;
  logic [NUM_BANKS-1:0][ROW_W-1:0]        bank_row;
  logic                                   hold_columns, hold_rows;
  logic [NUM_QUEUES-1:0]                  queue_full;
  logic [NUM_QUEUES-1:0][ENTRY_W-1:0]     free_entry;
  logic [NUM_QUEUES-1:0]                  column_valid, column_write, column_grant;
  logic [NUM_QUEUES-1:0][BANK_W-1:0]      column_bank, row_bank;
  logic [NUM_QUEUES-1:0][COL_W-1:0]       column_col;
  logic [NUM_QUEUES-1:0][ENTRY_W-1:0]     column_entry;
  logic [NUM_QUEUES-1:0]                  row_valid, row_activate;
  logic [NUM_QUEUES-1:0][ROW_W-1:0]       row_row;
  logic [NUM_QUEUES-1:0][TAG_W-1:0]       payload_tag;
  logic [NUM_QUEUES-1:0][MASK_W-1:0]      payload_mask;
  logic [TAG_W-1:0]                       allocate_tag;
  logic                                   reorder_full;
  logic                                   issue_write;
  logic [QUEUE_W-1:0]                     issue_queue;
  logic [ENTRY_W-1:0]                     issue_entry;

  // a queue takes no insert in the cycle that its payload SRAM is read, and the write
  // buffer takes no write data in the cycle that it is read for a WR
  assign accept = !request_empty && !reorder_full && !queue_full[request_queue]
                  && !column_grant[request_queue] && !(request_write && issue_write);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    memctl_queue #(
      .QUEUE_INDEX(q),
      .NUM_QUEUES (NUM_QUEUES),
      .DEPTH      (QUEUE_DEPTH),
      .TAG_W      (TAG_W)
    ) u_queue (
      .clk            (clk_ctl),
      .test_mode      (test_mode),
      .reset_n        (ctl_reset_n),
      .insert         (accept && request_queue == QUEUE_W'(q)),
      .insert_write   (request_write),
      .insert_row     (request_row),
      .insert_bank    (request_bank[LOCAL_W-1:0]),
      .insert_col     (request_col),
      .insert_tag     (allocate_tag),
      .insert_mask    (request_mask),
      .full           (queue_full[q]),
      .free_entry     (free_entry[q]),
      .bank_open      (bank_open),
      .bank_row       (bank_row),
      .column_ready   (column_ready),
      .precharge_ready(precharge_ready),
      .activate_ready (activate_ready),
      .streak_limit   (streak_limit),
      .hold_columns   (hold_columns),
      .hold_rows      (hold_rows),
      .column_valid   (column_valid[q]),
      .column_write   (column_write[q]),
      .column_bank    (column_bank[q]),
      .column_col     (column_col[q]),
      .column_entry   (column_entry[q]),
      .column_grant   (column_grant[q]),
      .row_valid      (row_valid[q]),
      .row_activate   (row_activate[q]),
      .row_bank       (row_bank[q]),
      .row_row        (row_row[q]),
      .payload_tag    (payload_tag[q]),
      .payload_mask   (payload_mask[q])
    );
  end

  // scheduler
  logic              read_stall, flush;
  logic              stage_read, stage_write;
  logic [QUEUE_W-1:0] stage_queue;
  logic [DATA_W-1:0] stage_data;
  logic [2:0]        out_cmd;
  logic [BANK_W-1:0] out_bank;
  logic [ROW_W-1:0]  out_row;
  logic [COL_W-1:0]  out_col;
  logic [DATA_W-1:0] out_wdata;
  logic [MASK_W-1:0] out_wmask;

  memctl_scheduler #(
    .NUM_QUEUES(NUM_QUEUES),
    .DEPTH     (QUEUE_DEPTH),
    .HIT_LIMIT (HIT_LIMIT)
  ) u_scheduler (
    .clk            (clk_ctl),
    .test_mode      (test_mode),
    .reset_n        (ctl_reset_n),
    .tick           (!phase),
    .phy_active     (phy_reset_n),
    .read_stall     (read_stall),
    .bank_open      (bank_open),
    .bank_row       (bank_row),
    .column_ready   (column_ready),
    .precharge_ready(precharge_ready),
    .activate_ready (activate_ready),
    .streak_limit   (streak_limit),
    .hold_columns   (hold_columns),
    .hold_rows      (hold_rows),
    .column_valid   (column_valid),
    .column_write   (column_write),
    .column_bank    (column_bank),
    .column_col     (column_col),
    .column_entry   (column_entry),
    .column_grant   (column_grant),
    .row_valid      (row_valid),
    .row_activate   (row_activate),
    .row_bank       (row_bank),
    .row_row        (row_row),
    .issue_write    (issue_write),
    .issue_queue    (issue_queue),
    .issue_entry    (issue_entry),
    .stage_read     (stage_read),
    .stage_write    (stage_write),
    .stage_queue    (stage_queue),
    .stage_mask     (payload_mask[stage_queue]),
    .stage_data     (stage_data),
    .flush          (flush),
    .out_cmd        (out_cmd),
    .out_bank       (out_bank),
    .out_row        (out_row),
    .out_col        (out_col),
    .out_wdata      (out_wdata),
    .out_wmask      (out_wmask)
  );

  // write data buffer, addressed by queue entry
  logic buffer_store;

  assign buffer_store = accept && request_write;

  memctl_sram_bank #(.SLICES(DATA_W / 32), .GATED(1'b1)) u_write_buffer (
    .clk       (clk_ctl),
    .test_mode (test_mode),
    .access    (buffer_store || issue_write),
    .write     (buffer_store),
    .address   (8'(issue_write ? {issue_queue, issue_entry} : {request_queue, free_entry[request_queue]})),
    .write_data(request_wdata),
    .read_data (stage_data)
  );

  // phy port
  logic              rdata_valid;
  logic [DATA_W-1:0] rdata;

  memctl_phy_port u_phy_port (
    .phy_clock      (phy_clock),
    .reset_n        (phy_reset_n),
    .test_mode      (test_mode),
    .clk            (clk_ctl),
    .phase          (phase),
    .phy_active     (phy_reset_n),
    .cmd            (out_cmd),
    .bank           (out_bank),
    .row            (out_row),
    .col            (out_col),
    .wdata          (out_wdata),
    .wmask          (out_wmask),
    .phy_cmd        (phy_cmd),
    .phy_bank       (phy_bank),
    .phy_row        (phy_row),
    .phy_col        (phy_col),
    .phy_wdata      (phy_wdata),
    .phy_wmask      (phy_wmask),
    .phy_rdata_valid(phy_rdata_valid),
    .phy_rdata      (phy_rdata),
    .rdata_valid    (rdata_valid),
    .rdata          (rdata)
  );

  // read reorder and responses
  logic              response_push, response_full, response_empty;
  logic              response_write;
  logic [ID_W-1:0]   response_id;
  logic [DATA_W-1:0] response_data;

  memctl_reorder #(
    .ROB_DEPTH     (ROB_DEPTH),
    .INFLIGHT_DEPTH(INFLIGHT_DEPTH)
  ) u_reorder (
    .clk           (clk_ctl),
    .test_mode     (test_mode),
    .reset_n       (ctl_reset_n),
    .link_reset_n  (ctl_link_n),
    .allocate      (accept),
    .allocate_write(request_write),
    .allocate_id   (request_id),
    .allocate_tag  (allocate_tag),
    .full          (reorder_full),
    .write_done    (stage_write),
    .read_issue    (stage_read),
    .issue_tag     (payload_tag[stage_queue]),
    .read_stall    (read_stall),
    .sample        (phase),
    .phy_valid     (rdata_valid),
    .phy_data      (rdata),
    .flush         (flush),
    .response_push (response_push),
    .response_write(response_write),
    .response_id   (response_id),
    .response_data (response_data),
    .response_full (response_full)
  );

  memctl_async_fifo #(.WIDTH(RESPONSE_W), .DEPTH(FIFO_DEPTH)) u_response_fifo (
    .write_clk    (clk_ctl),
    .write_reset_n(ctl_link_n),
    .test_mode    (test_mode),
    .push         (response_push),
    .push_data    ({response_write, response_id, response_data}),
    .full         (response_full),
    .read_clk     (clk_host),
    .read_reset_n (host_link_n),
    .pop          (host_rsp_ready),
    .empty        (response_empty),
    .pop_data     ({host_rsp_write, host_rsp_id, host_rsp_data})
  );

  assign host_rsp_valid = !response_empty;

endmodule
