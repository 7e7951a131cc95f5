module memctl_queue
  import memctl_pkg::*;
#(
  parameter int QUEUE_INDEX = 0,
  parameter int NUM_QUEUES  = 4,
  parameter int DEPTH       = 16,
  parameter int TAG_W       = 6,
  localparam int ENTRY_W    = $clog2(DEPTH),
  localparam int LOCAL_W    = BANK_W - $clog2(NUM_QUEUES)
) (
  input  logic                            clk,
  input  logic                            test_mode,
  input  logic                            reset_n,

  input  logic                            insert,
  input  logic                            insert_write,
  input  logic [ROW_W-1:0]                insert_row,
  input  logic [LOCAL_W-1:0]              insert_bank,
  input  logic [COL_W-1:0]                insert_col,
  input  logic [TAG_W-1:0]                insert_tag,
  input  logic [MASK_W-1:0]               insert_mask,
  output logic                            full,
  output logic [ENTRY_W-1:0]              free_entry,

  input  logic [NUM_BANKS-1:0]            bank_open,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0] bank_row,
  input  logic [NUM_BANKS-1:0]            column_ready,
  input  logic [NUM_BANKS-1:0]            precharge_ready,
  input  logic [NUM_BANKS-1:0]            activate_ready,
  input  logic [NUM_BANKS-1:0]            streak_limit,
  input  logic                            hold_columns,
  input  logic                            hold_rows,

  output logic                            column_valid,
  output logic                            column_write,
  output logic [BANK_W-1:0]               column_bank,
  output logic [COL_W-1:0]                column_col,
  output logic [ENTRY_W-1:0]              column_entry,
  input  logic                            column_grant,

  output logic                            row_valid,
  output logic                            row_activate,
  output logic [BANK_W-1:0]               row_bank,
  output logic [ROW_W-1:0]                row_row,

  output logic [TAG_W-1:0]                payload_tag,
  output logic [MASK_W-1:0]               payload_mask
);

  localparam int LOCAL_BANKS = 1 << LOCAL_W;
  localparam int FIELD_W     = 1 + LOCAL_W + COL_W;

  // entry state
  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0][ROW_W-1:0]     row;
  logic [DEPTH-1:0]                write;
  logic [DEPTH-1:0][LOCAL_W-1:0]   local_bank;
  logic [DEPTH-1:0][COL_W-1:0]     col;
  logic [DEPTH-1:0][DEPTH-1:0]     older;
  logic [DEPTH-1:0][DEPTH-1:0]     depends;

  logic [DEPTH-1:0]   insert_slot;
  logic [DEPTH-1:0]   conflict;
  logic [DEPTH-1:0]   column_pick;
  logic [DEPTH-1:0]   dequeue;

  assign full    = &valid;
  assign dequeue = column_grant ? column_pick : '0;

  // first free entry
  always_comb begin
    free_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (!valid[i]) free_entry = ENTRY_W'(i);
  end

  always_comb begin
    insert_slot = '0;
    insert_slot[free_entry] = insert;
  end

  // same-address entries keep arrival order unless both are reads
  always_comb
    for (int j = 0; j < DEPTH; j++)
      conflict[j] = valid[j] && row[j] == insert_row && col[j] == insert_col
                    && local_bank[j] == insert_bank && (write[j] || insert_write);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) valid <= '0;
    else valid <= (valid | insert_slot) & ~dequeue;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [FIELD_W-1:0] fields;

    memctl_gated_reg #(.WIDTH(ROW_W)) u_row (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (insert_slot[i]),
      .d        (insert_row),
      .q        (row[i])
    );

    memctl_gated_reg #(.WIDTH(FIELD_W)) u_fields (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (insert_slot[i]),
      .d        ({insert_write, insert_bank, insert_col}),
      .q        (fields)
    );

    assign {write[i], local_bank[i], col[i]} = fields;

    // age and dependency rows drop the column of a leaving entry, so they also clock on
    // a dequeue that hits one of their own bits
    memctl_gated_reg #(.WIDTH(DEPTH)) u_age (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (insert_slot[i] || (valid[i] && |(older[i] & dequeue))),
      .d        (insert_slot[i] ? valid : older[i] & ~dequeue),
      .q        (older[i])
    );

    memctl_gated_reg #(.WIDTH(DEPTH)) u_dependency (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (insert_slot[i] || (valid[i] && |(depends[i] & dequeue))),
      .d        (insert_slot[i] ? conflict : depends[i] & ~dequeue),
      .q        (depends[i])
    );
  end

  // bank view per entry
  logic [DEPTH-1:0]       unblocked, hit;
  logic [DEPTH-1:0][BANK_W-1:0] bank;
  logic [LOCAL_BANKS-1:0] bank_has_hit, bank_has_miss;

  always_comb begin
    bank_has_hit  = '0;
    bank_has_miss = '0;
    for (int i = 0; i < DEPTH; i++) begin
      bank[i]      = BANK_W'(QUEUE_INDEX * LOCAL_BANKS) | BANK_W'(local_bank[i]);
      unblocked[i] = valid[i] && depends[i] == '0;
      hit[i]       = bank_open[bank[i]] && bank_row[bank[i]] == row[i];
      if (unblocked[i] && hit[i]) bank_has_hit[local_bank[i]] = 1'b1;
      if (unblocked[i] && !hit[i]) bank_has_miss[local_bank[i]] = 1'b1;
    end
  end

  // candidates, row hits first, then oldest
  logic [DEPTH-1:0] column_ok, row_ok, row_pick;

  always_comb
    for (int i = 0; i < DEPTH; i++) begin
      column_ok[i] = unblocked[i] && hit[i] && !hold_columns && column_ready[bank[i]]
                     && !(streak_limit[bank[i]] && bank_has_miss[local_bank[i]]);
      row_ok[i]    = unblocked[i] && !hit[i] && !hold_rows
                     && (bank_open[bank[i]]
                         ? precharge_ready[bank[i]] && (!bank_has_hit[local_bank[i]] || streak_limit[bank[i]])
                         : activate_ready[bank[i]]);
    end

  always_comb
    for (int i = 0; i < DEPTH; i++) begin
      column_pick[i] = column_ok[i] && (column_ok & older[i]) == '0;
      row_pick[i]    = row_ok[i] && (row_ok & older[i]) == '0;
    end

  always_comb begin
    column_valid = |column_pick;
    row_valid    = |row_pick;
    column_write = 1'b0;
    column_bank  = '0;
    column_col   = '0;
    column_entry = '0;
    row_activate = 1'b0;
    row_bank     = '0;
    row_row      = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (column_pick[i]) begin
        column_write = write[i];
        column_bank  = bank[i];
        column_col   = col[i];
        column_entry = ENTRY_W'(i);
      end
      if (row_pick[i]) begin
        row_activate = !bank_open[bank[i]];
        row_bank     = bank[i];
        row_row      = row[i];
      end
    end
  end

  // payload, read the cycle after a column grant
  logic [31:0] payload_read;

  memctl_sram_bank #(.SLICES(1), .GATED(1'b0)) u_payload (
    .clk       (clk),
    .test_mode (test_mode),
    .access    (insert || column_grant),
    .write     (insert),
    .address   (8'(insert ? free_entry : column_entry)),
    .write_data(32'({insert_tag, insert_mask})),
    .read_data (payload_read)
  );

  logic unused_payload;

  assign {payload_tag, payload_mask} = payload_read[TAG_W+MASK_W-1:0];
  assign unused_payload = ^payload_read[31:TAG_W+MASK_W];

endmodule
