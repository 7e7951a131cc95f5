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
  input  logic clk_host, rst_host_n, clk_ctl, rst_ctl_n, rst_phy_n, test_mode,

  input  logic host_cmd_valid,
  output logic host_cmd_ready,
  input  logic host_cmd_write,
  input  logic [ADDR_W-1:0] host_cmd_addr,
  input  logic [ID_W-1:0] host_cmd_id,
  input  logic [DATA_W-1:0] host_cmd_wdata,
  input  logic [MASK_W-1:0] host_cmd_wmask,

  output logic host_rsp_valid,
  input  logic host_rsp_ready,
  output logic host_rsp_write,
  output logic [ID_W-1:0] host_rsp_id,
  output logic [DATA_W-1:0] host_rsp_data,

  output logic phy_clk,
  output logic [2:0] phy_cmd,
  output logic [BANK_W-1:0] phy_bank,
  output logic [ROW_W-1:0] phy_row,
  output logic [COL_W-1:0] phy_col,
  output logic [DATA_W-1:0] phy_wdata,
  output logic [MASK_W-1:0] phy_wmask,
  input  logic phy_rdata_valid,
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

  memctl_reset_sync u_host_reset_sync (.clk(clk_host), .async_reset_n(rst_host_n), .reset_n(host_reset_n));
  memctl_reset_sync u_ctl_reset_sync (.clk(clk_ctl), .async_reset_n(rst_ctl_n), .reset_n(ctl_reset_n));

  // on clk_ctl, since the phy clock stops in reset
  memctl_reset_sync u_phy_reset_sync (.clk(clk_ctl), .async_reset_n(rst_phy_n), .reset_n(phy_reset_n));

  // the controller end of the host link waits until the host end has seen it in reset, the host
  // end until the controller end has been released
  memctl_link_sync u_ctl_link_sync (
    .clk(clk_ctl), .async_reset_n(ctl_reset_n && host_reset_n), .far_n(!host_link_seen),
    .reset_n(ctl_link_n), .seen());
  memctl_link_sync u_host_link_sync (
    .clk(clk_host), .async_reset_n(host_reset_n && ctl_reset_n && ctl_link_n), .far_n(ctl_link_n),
    .reset_n(host_link_n), .seen(host_link_seen));

  // clocks
  logic phy_clock, phase;

  memctl_clocks u_clocks (.clk_ctl, .test_mode, .reset_n(phy_reset_n), .phy_clock, .phase);

  assign phy_clk = phy_clock;

  // host requests
  logic                 request_full, request_empty, accept;
  logic [REQUEST_W-1:0] request_data;

  assign host_cmd_ready = host_link_n && !request_full;

  memctl_async_fifo #(.WIDTH(REQUEST_W), .DEPTH(FIFO_DEPTH)) u_request_fifo (
    .write_clk(clk_host), .write_reset_n(host_link_n), .test_mode,
    .push(host_cmd_valid && host_cmd_ready),
    .push_data({host_cmd_write, host_cmd_addr, host_cmd_id, host_cmd_wmask, host_cmd_wdata}),
    .full(request_full), .read_clk(clk_ctl), .read_reset_n(ctl_link_n), .pop(accept),
    .empty(request_empty), .pop_data(request_data));

  logic               request_write;
  logic [ADDR_W-1:0]  request_address;
  logic [ID_W-1:0]    request_id;
  logic [MASK_W-1:0]  request_mask;
  logic [DATA_W-1:0]  request_wdata;
  logic [ROW_W-1:0]   request_row;
  logic [BANK_W-1:0]  request_bank;
  logic [COL_W-1:0]   request_col;
  logic [QUEUE_W-1:0] request_queue;
  logic               unused_address;

  assign {request_write, request_address, request_id, request_mask, request_wdata} = request_data;
  assign {request_row, request_bank, request_col} = request_address[ROW_W+BANK_W+COL_W-1:0];
  assign request_queue  = NUM_QUEUES > 1 ? QUEUE_W'(request_bank >> LOCAL_W) : '0;
  assign unused_address = ^request_address[ADDR_W-1:ROW_W+BANK_W+COL_W];

  // command queues
  logic [NUM_BANKS-1:0]               bank_open, column_ready, precharge_ready, activate_ready, streak_limit;
  logic [NUM_BANKS-1:0][ROW_W-1:0]    bank_row;
  logic                               hold_columns, hold_rows, reorder_full, issue_write;
  logic [NUM_QUEUES-1:0]              queue_full, column_valid, column_write, column_grant;
  logic [NUM_QUEUES-1:0]              row_valid, row_activate;
  logic [NUM_QUEUES-1:0][ENTRY_W-1:0] free_entry, column_entry;
  logic [NUM_QUEUES-1:0][BANK_W-1:0]  column_bank, row_bank;
  logic [NUM_QUEUES-1:0][COL_W-1:0]   column_col;
  logic [NUM_QUEUES-1:0][ROW_W-1:0]   row_row;
  logic [NUM_QUEUES-1:0][TAG_W-1:0]   payload_tag;
  logic [NUM_QUEUES-1:0][MASK_W-1:0]  payload_mask;
  logic [TAG_W-1:0]                   allocate_tag;
  logic [QUEUE_W-1:0]                 issue_queue;
  logic [ENTRY_W-1:0]                 issue_entry;

  // no insert while the queue's payload SRAM is read, no write data while the write buffer is read
  assign accept = !request_empty && !reorder_full && !queue_full[request_queue]
                  && !column_grant[request_queue] && !(request_write && issue_write);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    memctl_queue #(.QUEUE_INDEX(q), .NUM_QUEUES(NUM_QUEUES), .DEPTH(QUEUE_DEPTH), .TAG_W(TAG_W)) u_queue (
      .clk(clk_ctl), .reset_n(ctl_reset_n), .insert(accept && request_queue == QUEUE_W'(q)),
      .insert_write(request_write), .insert_row(request_row), .insert_bank(request_bank[LOCAL_W-1:0]),
      .insert_col(request_col), .insert_tag(allocate_tag), .insert_mask(request_mask),
      .full(queue_full[q]), .free_entry(free_entry[q]),
      .column_valid(column_valid[q]), .column_write(column_write[q]), .column_bank(column_bank[q]),
      .column_col(column_col[q]), .column_entry(column_entry[q]), .column_grant(column_grant[q]),
      .row_valid(row_valid[q]), .row_activate(row_activate[q]), .row_bank(row_bank[q]),
      .row_row(row_row[q]), .payload_tag(payload_tag[q]), .payload_mask(payload_mask[q]), .*);
  end

  // scheduler, write data in 64-bit slices
  logic               read_stall, flush, stage_read, stage_write;
  logic [QUEUE_W-1:0] stage_queue;
  logic [DATA_W-1:0]  stage_data, out_wdata;
  logic [2:0]         out_cmd;
  logic [BANK_W-1:0]  out_bank;
  logic [ROW_W-1:0]   out_row;
  logic [COL_W-1:0]   out_col;
  logic [MASK_W-1:0]  out_wmask;

  memctl_scheduler #(
    .WRITE_SLICE(64), .NUM_QUEUES(NUM_QUEUES), .DEPTH(QUEUE_DEPTH), .HIT_LIMIT(HIT_LIMIT)
  ) u_scheduler (
    .clk(clk_ctl), .reset_n(ctl_reset_n), .tick(!phase), .phy_active(phy_reset_n),
    .stage_mask(payload_mask[stage_queue]), .*);

  // write data buffer, addressed by queue entry
  logic write_store;

  assign write_store = accept && request_write;

  memctl_sram_bank #(.SLICES(DATA_W / 32), .GATED(1'b1)) u_write_data (
    .clk(clk_ctl), .test_mode, .access(write_store || issue_write), .write(write_store),
    .address(8'(issue_write ? {issue_queue, issue_entry} : {request_queue, free_entry[request_queue]})),
    .write_data(request_wdata), .read_data(stage_data));

  // phy port, read data is not clocked in while the phy domain is in reset
  logic              rdata_valid;
  logic [DATA_W-1:0] rdata;

  memctl_phy_port #(.WRITE_SLICE(64), .READ_QUALIFIED(1'b1)) u_phy_port (
    .reset_n(phy_reset_n), .clk(clk_ctl), .phy_active(phy_reset_n), .cmd(out_cmd), .bank(out_bank),
    .row(out_row), .col(out_col), .wdata(out_wdata), .wmask(out_wmask), .*);

  // read reorder and responses
  logic              return_push, return_full, return_empty, return_write;
  logic [ID_W-1:0]   return_id;
  logic [DATA_W-1:0] return_data;
  logic [15:0]       write_number;

  memctl_reorder #(.ROB_DEPTH(ROB_DEPTH), .INFLIGHT_DEPTH(INFLIGHT_DEPTH)) u_reorder (
    .clk(clk_ctl), .test_mode, .reset_n(ctl_reset_n), .link_reset_n(ctl_link_n),
    .allocate(accept), .allocate_write(request_write), .allocate_id(request_id), .allocate_tag,
    .full(reorder_full), .write_done(stage_write), .read_issue(stage_read),
    .issue_tag(payload_tag[stage_queue]), .read_stall, .sample(phase), .phy_valid(rdata_valid),
    .phy_data(rdata), .flush, .response_push(return_push), .response_write(return_write),
    .response_id(return_id), .response_data(return_data), .response_full(return_full));

  // each write response carries its count of write completions per ID since the host link reset
  memctl_write_count u_write_count (
    .clk(clk_ctl), .test_mode, .reset_n(ctl_link_n), .complete(return_push && return_write),
    .id(return_id), .number(write_number));

  memctl_async_fifo #(.WIDTH(RESPONSE_W), .DEPTH(FIFO_DEPTH)) u_return_fifo (
    .write_clk(clk_ctl), .write_reset_n(ctl_link_n), .test_mode, .push(return_push),
    .push_data({return_write, return_id, return_write ? DATA_W'(write_number) : return_data}),
    .full(return_full), .read_clk(clk_host), .read_reset_n(host_link_n), .pop(host_rsp_ready),
    .empty(return_empty), .pop_data({host_rsp_write, host_rsp_id, host_rsp_data}));

  assign host_rsp_valid = !return_empty;

endmodule
