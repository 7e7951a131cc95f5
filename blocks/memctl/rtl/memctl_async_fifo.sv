module memctl_async_fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH       = 8,
  parameter int SLICE_WIDTH = 64
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] pop_data
);

  localparam int PTR_W  = $clog2(DEPTH);
  localparam int SLICES = (WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;

  // a full FIFO differs from the synchronized read pointer in the top two Gray bits
  localparam logic [PTR_W:0] FULL_FLIP = (PTR_W + 1)'(3) << (PTR_W - 1);

  logic [PTR_W:0] write_binary, write_gray, write_gray_synced;
  logic [PTR_W:0] read_binary, read_gray, read_gray_synced;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // write side
  logic [PTR_W:0] write_binary_next;

  assign full = write_gray == (read_gray_synced ^ FULL_FLIP);
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_reset_n)
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push && !full) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end

  memctl_sync #(.WIDTH(PTR_W + 1)) u_read_pointer_sync (
    .clk    (write_clk),
    .reset_n(write_reset_n),
    .d      (read_gray),
    .q      (read_gray_synced)
  );

  // storage, one gate per entry slice
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;

    assign load = push && !full && write_binary[PTR_W-1:0] == PTR_W'(e);

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW   = s * SLICE_WIDTH;
      localparam int BITS  = (WIDTH - LOW < SLICE_WIDTH) ? WIDTH - LOW : SLICE_WIDTH;

      memctl_gated_reg #(.WIDTH(BITS)) u_data (
        .clk      (write_clk),
        .test_mode(test_mode),
        .enable   (load),
        .d        (push_data[LOW +: BITS]),
        .q        (storage[e][LOW +: BITS])
      );
    end
  end

  // read side
  logic [PTR_W:0] read_binary_next;

  assign empty = read_gray == write_gray_synced;
  assign read_binary_next = read_binary + 1'b1;
  assign pop_data = storage[read_binary[PTR_W-1:0]];

  always_ff @(posedge read_clk or negedge read_reset_n)
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop && !empty) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end

  memctl_sync #(.WIDTH(PTR_W + 1)) u_write_pointer_sync (
    .clk    (read_clk),
    .reset_n(read_reset_n),
    .d      (write_gray),
    .q      (write_gray_synced)
  );

endmodule
