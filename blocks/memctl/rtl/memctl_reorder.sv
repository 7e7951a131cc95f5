module memctl_reorder
  import memctl_pkg::*;
#(
  parameter int  ROB_DEPTH      = 64,
  parameter int  INFLIGHT_DEPTH = 16,
  localparam int TAG_W          = $clog2(ROB_DEPTH)
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 reset_n,
  input  logic                 link_reset_n,

  input  logic                 allocate,
  input  logic                 allocate_write,
  input  logic [ID_W-1:0]      allocate_id,
  output logic [TAG_W-1:0]     allocate_tag,
  output logic                 full,

  input  logic                 write_done,
  input  logic                 read_issue,
  input  logic [TAG_W-1:0]     issue_tag,
  output logic                 read_stall,

  input  logic                 sample,
  input  logic                 phy_valid,
  input  logic [DATA_W-1:0]    phy_data,
  input  logic                 flush,

  output logic                 response_push,
  output logic                 response_write,
  output logic [ID_W-1:0]      response_id,
  output logic [DATA_W-1:0]    response_data,
  input  logic                 response_full
);

  localparam int FLIGHT_W = $clog2(INFLIGHT_DEPTH);

  // allocation order
  logic [TAG_W:0]         allocate_pointer, retire_pointer;
  logic [TAG_W-1:0]       head;
  logic                   retire;

  assign allocate_tag = allocate_pointer[TAG_W-1:0];
  assign head         = retire_pointer[TAG_W-1:0];
  assign full         = allocate_pointer == {~retire_pointer[TAG_W], retire_pointer[TAG_W-1:0]};

  memctl_gated_reg_reset #(.WIDTH(TAG_W + 1)) u_allocate_pointer (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (allocate),
    .d        (allocate_pointer + 1'b1),
    .q        (allocate_pointer)
  );

  memctl_gated_reg_reset #(.WIDTH(TAG_W + 1)) u_retire_pointer (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (retire),
    .d        (retire_pointer + 1'b1),
    .q        (retire_pointer)
  );

  // request identity per slot
  logic [ROB_DEPTH-1:0]           slot_write;
  logic [ROB_DEPTH-1:0][ID_W-1:0] slot_id;

  for (genvar t = 0; t < ROB_DEPTH; t++) begin : g_slot
    memctl_gated_reg #(.WIDTH(1 + ID_W)) u_identity (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (allocate && allocate_tag == TAG_W'(t)),
      .d        ({allocate_write, allocate_id}),
      .q        ({slot_write[t], slot_id[t]})
    );
  end

  // reads in flight, in RD order
  logic [FLIGHT_W:0]                   flight_write, flight_read, flight_count;
  logic [INFLIGHT_DEPTH-1:0][TAG_W-1:0] flight_tag;
  logic                                flight_empty;
  logic                                return_write;
  logic [TAG_W-1:0]                    return_tag;

  assign flight_count = flight_write - flight_read;
  assign flight_empty = flight_count == 0;
  assign read_stall   = flight_count >= (FLIGHT_W + 1)'(INFLIGHT_DEPTH - 2);
  assign return_write = !flight_empty && ((sample && phy_valid) || flush);
  assign return_tag   = flight_tag[flight_read[FLIGHT_W-1:0]];

  memctl_gated_reg_reset #(.WIDTH(FLIGHT_W + 1)) u_flight_write (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (read_issue),
    .d        (flight_write + 1'b1),
    .q        (flight_write)
  );

  memctl_gated_reg_reset #(.WIDTH(FLIGHT_W + 1)) u_flight_read (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (return_write),
    .d        (flight_read + 1'b1),
    .q        (flight_read)
  );

  for (genvar f = 0; f < INFLIGHT_DEPTH; f++) begin : g_flight
    memctl_gated_reg #(.WIDTH(TAG_W)) u_tag (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (read_issue && flight_write[FLIGHT_W-1:0] == FLIGHT_W'(f)),
      .d        (issue_tag),
      .q        (flight_tag[f])
    );
  end

  // completion per slot
  logic [ROB_DEPTH-1:0] done, drop;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) done <= '0;
    else
      for (int t = 0; t < ROB_DEPTH; t++)
        if (allocate && allocate_tag == TAG_W'(t)) done[t] <= 1'b0;
        else if ((write_done && issue_tag == TAG_W'(t)) || (return_write && return_tag == TAG_W'(t)))
          done[t] <= 1'b1;

  // The host link reset sets every drop mark and allocation clears it, so only requests
  // accepted before the reset lose their response. The same reset clears the write side of the
  // response FIFO, whose read side leaves reset only after this one has been released.
  always_ff @(posedge clk or negedge link_reset_n)
    if (!link_reset_n) drop <= '1;
    else
      for (int t = 0; t < ROB_DEPTH; t++)
        if (allocate && allocate_tag == TAG_W'(t)) drop[t] <= 1'b0;

  // reorder data, lost reads complete with zero data and data returning during the flush is
  // discarded, since it belongs to a read issued before the reset
  logic        read_pending;
  logic        retire_read;
  logic [DATA_W-1:0] sram_data;

  memctl_sram_bank #(.SLICES(DATA_W / 32), .GATED(1'b1)) u_data (
    .clk       (clk),
    .test_mode (test_mode),
    .access    (return_write || retire_read),
    .write     (return_write),
    .address   (8'(return_write ? return_tag : head)),
    .write_data(flush ? '0 : phy_data),
    .read_data (sram_data)
  );

  // retire in allocation order, the response stage is emptied by the host link reset
  logic response_valid;
  logic response_load;

  assign response_push = response_valid && !response_full;
  assign retire        = allocate_pointer != retire_pointer && done[head] && !return_write
                         && !read_pending && (!response_valid || response_push);
  assign retire_read   = retire && !drop[head] && !slot_write[head];
  assign response_load = read_pending || (retire && !drop[head] && slot_write[head]);

  always_ff @(posedge clk or negedge link_reset_n)
    if (!link_reset_n) begin
      read_pending   <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_pending   <= retire_read;
      response_valid <= response_load || (response_valid && !response_push);
    end

  memctl_gated_reg #(.WIDTH(1 + ID_W)) u_response_identity (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (retire),
    .d        ({slot_write[head], slot_id[head]}),
    .q        ({response_write, response_id})
  );

  for (genvar s = 0; s < DATA_W / 32; s++) begin : g_response_data
    memctl_gated_reg #(.WIDTH(32)) u_response_data (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (response_load),
      .d        (read_pending ? sram_data[32*s +: 32] : '0),
      .q        (response_data[32*s +: 32])
    );
  end

endmodule
