module memctl_scheduler
  import memctl_pkg::*;
#(parameter int  WRITE_SLICE = 32,
  parameter int  NUM_QUEUES = 4,
  parameter int  DEPTH      = 16,
  parameter int  HIT_LIMIT  = 8,
  localparam int QUEUE_W    = NUM_QUEUES > 1 ? $clog2(NUM_QUEUES) : 1,
  localparam int ENTRY_W    = $clog2(DEPTH)
) (
  input  logic                                   clk,
  input  logic                                   test_mode,
  input  logic                                   reset_n,
  input  logic                                   tick,
  input  logic                                   phy_active,
  input  logic                                   read_stall,

  output logic [NUM_BANKS-1:0]                   bank_open,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]        bank_row,
  output logic [NUM_BANKS-1:0]                   column_ready,
  output logic [NUM_BANKS-1:0]                   precharge_ready,
  output logic [NUM_BANKS-1:0]                   activate_ready,
  output logic [NUM_BANKS-1:0]                   streak_limit,
  output logic                                   hold_columns,
  output logic                                   hold_rows,

  input  logic [NUM_QUEUES-1:0]                  column_valid,
  input  logic [NUM_QUEUES-1:0]                  column_write,
  input  logic [NUM_QUEUES-1:0][BANK_W-1:0]      column_bank,
  input  logic [NUM_QUEUES-1:0][COL_W-1:0]       column_col,
  input  logic [NUM_QUEUES-1:0][ENTRY_W-1:0]     column_entry,
  output logic [NUM_QUEUES-1:0]                  column_grant,
  input  logic [NUM_QUEUES-1:0]                  row_valid,
  input  logic [NUM_QUEUES-1:0]                  row_activate,
  input  logic [NUM_QUEUES-1:0][BANK_W-1:0]      row_bank,
  input  logic [NUM_QUEUES-1:0][ROW_W-1:0]       row_row,

  output logic                                   issue_write,
  output logic [QUEUE_W-1:0]                     issue_queue,
  output logic [ENTRY_W-1:0]                     issue_entry,

  output logic                                   stage_read,
  output logic                                   stage_write,
  output logic [QUEUE_W-1:0]                     stage_queue,
  input  logic [MASK_W-1:0]                      stage_mask,
  input  logic [DATA_W-1:0]                      stage_data,
  output logic                                   flush,

  output logic [2:0]                             out_cmd,
  output logic [BANK_W-1:0]                      out_bank,
  output logic [ROW_W-1:0]                       out_row,
  output logic [COL_W-1:0]                       out_col,
  output logic [DATA_W-1:0]                      out_wdata,
  output logic [MASK_W-1:0]                      out_wmask
);

  localparam int REFRESH_INTERVAL = T_REFI - REFRESH_MARGIN;
  localparam int REFRESH_W        = $clog2(REFRESH_INTERVAL + 1);
  localparam int WAIT_W           = $clog2(INIT_WAIT + 1);

  typedef enum logic [1:0] {
    INIT_HOLD,
    INIT_PRECHARGE,
    RUN
  } state_t;

  state_t              state;
  logic                decide;
  logic [2:0]          cmd;
  logic [BANK_W-1:0]   cmd_bank;
  logic [ROW_W-1:0]    cmd_row;
  logic [COL_W-1:0]    cmd_col;
  logic [QUEUE_W-1:0]  cmd_queue;
  logic                from_queue;
  logic                refresh_pending;

  assign decide = tick && phy_active;

  // bank state
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic here;

    assign here = decide && cmd_bank == BANK_W'(b);

    memctl_bank #(.HIT_LIMIT(HIT_LIMIT)) u_bank (
      .clk            (clk),
      .test_mode      (test_mode),
      .reset_n        (reset_n),
      .tick           (decide),
      .activate       (here && cmd == CMD_ACT),
      .precharge      (here && cmd == CMD_PRE),
      .read           (here && cmd == CMD_RD),
      .write          (here && cmd == CMD_WR),
      .refresh        (decide && cmd == CMD_REF),
      .activate_row   (cmd_row),
      .open           (bank_open[b]),
      .open_row       (bank_row[b]),
      .column_ready   (column_ready[b]),
      .precharge_ready(precharge_ready[b]),
      .activate_ready (activate_ready[b]),
      .streak_limit   (streak_limit[b])
    );
  end

  // initialization after any reset
  logic [WAIT_W-1:0] wait_count;
  logic [BANK_W-1:0] init_bank;
  logic              init_done;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) state <= INIT_HOLD;
    else if (!phy_active) state <= INIT_HOLD;
    else if (decide)
      case (state)
        INIT_HOLD:      if (wait_count == WAIT_W'(INIT_WAIT - 1)) state <= INIT_PRECHARGE;
        INIT_PRECHARGE: if (init_done) state <= RUN;
        default:        state <= RUN;
      endcase

  memctl_gated_reg_reset #(.WIDTH(WAIT_W)) u_wait_count (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (!phy_active || (decide && state == INIT_HOLD)),
    .d        (phy_active ? wait_count + 1'b1 : '0),
    .q        (wait_count)
  );

  memctl_gated_reg_reset #(.WIDTH(BANK_W)) u_init_bank (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (decide && state != RUN),
    .d        (state == INIT_PRECHARGE ? init_bank + 1'b1 : '0),
    .q        (init_bank)
  );

  assign init_done = state == INIT_PRECHARGE && init_bank == BANK_W'(NUM_BANKS - 1);
  assign flush     = state == INIT_HOLD;

  // refresh interval
  logic [REFRESH_W-1:0] refresh_count;

  assign refresh_pending = refresh_count == REFRESH_W'(REFRESH_INTERVAL);

  memctl_gated_reg_reset #(.WIDTH(REFRESH_W)) u_refresh_count (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (decide && (state != RUN || !refresh_pending || cmd == CMD_REF)),
    .d        (state != RUN ? REFRESH_W'(REFRESH_INTERVAL) :
               cmd == CMD_REF ? '0 : refresh_count + 1'b1),
    .q        (refresh_count)
  );

  assign hold_columns = state != RUN || refresh_pending;
  assign hold_rows    = hold_columns;

  // refresh precharge, lowest open bank first
  logic [NUM_BANKS-1:0] refresh_precharge;
  logic [BANK_W-1:0]    refresh_bank;

  assign refresh_precharge = bank_open & precharge_ready;

  always_comb begin
    refresh_bank = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--)
      if (refresh_precharge[b]) refresh_bank = BANK_W'(b);
  end

  // round robin between queues
  logic [QUEUE_W-1:0]    turn;
  logic [NUM_QUEUES-1:0] column_request;
  logic [QUEUE_W-1:0]    column_queue, row_queue;

  function automatic logic [QUEUE_W-1:0] rotate_pick(input logic [NUM_QUEUES-1:0] request,
                                                    input logic [QUEUE_W-1:0] start);
    logic [QUEUE_W:0] index;
    rotate_pick = start;
    for (int k = NUM_QUEUES - 1; k >= 0; k--) begin
      index = {1'b0, start} + (QUEUE_W + 1)'(k);
      if (index >= (QUEUE_W + 1)'(NUM_QUEUES)) index = index - (QUEUE_W + 1)'(NUM_QUEUES);
      if (request[index[QUEUE_W-1:0]]) rotate_pick = index[QUEUE_W-1:0];
    end
  endfunction

  assign column_request = column_valid & (column_write | {NUM_QUEUES{!read_stall}});
  assign column_queue   = rotate_pick(column_request, turn);
  assign row_queue      = rotate_pick(row_valid, turn);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) turn <= '0;
    else if (decide && from_queue)
      turn <= QUEUE_W'((int'(cmd_queue) + 1) % NUM_QUEUES);

  // command choice
  always_comb begin
    cmd       = CMD_NOP;
    cmd_bank  = '0;
    cmd_row   = '0;
    cmd_col   = '0;
    cmd_queue = '0;
    from_queue = 1'b0;
    if (state == INIT_PRECHARGE) begin
      cmd      = CMD_PRE;
      cmd_bank = init_bank;
    end else if (state == RUN && refresh_pending) begin
      if (refresh_precharge != '0) begin
        cmd      = CMD_PRE;
        cmd_bank = refresh_bank;
      end else if (bank_open == '0 && &activate_ready) begin
        cmd = CMD_REF;
      end
    end else if (state == RUN && column_request != '0) begin
      cmd       = column_write[column_queue] ? CMD_WR : CMD_RD;
      cmd_bank  = column_bank[column_queue];
      cmd_col   = column_col[column_queue];
      cmd_queue = column_queue;
      from_queue = 1'b1;
    end else if (state == RUN && row_valid != '0) begin
      cmd       = row_activate[row_queue] ? CMD_ACT : CMD_PRE;
      cmd_bank  = row_bank[row_queue];
      cmd_row   = row_row[row_queue];
      cmd_queue = row_queue;
      from_queue = 1'b1;
    end
  end

  always_comb
    for (int q = 0; q < NUM_QUEUES; q++)
      column_grant[q] = decide && (cmd == CMD_RD || cmd == CMD_WR) && cmd_queue == QUEUE_W'(q);

  assign issue_write = decide && cmd == CMD_WR;
  assign issue_queue = cmd_queue;
  assign issue_entry = column_entry[cmd_queue];

  // issue stage, payload and write data arrive from the SRAMs in this cycle
  logic [2:0] stage_cmd;
  logic [BANK_W-1:0] stage_bank;
  logic [ROW_W-1:0] stage_row;
  logic [COL_W-1:0] stage_col;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) stage_cmd <= CMD_NOP;
    else stage_cmd <= decide ? cmd : CMD_NOP;

  memctl_gated_reg #(.WIDTH(BANK_W + ROW_W + COL_W + QUEUE_W)) u_stage_address (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (decide && cmd != CMD_NOP),
    .d        ({cmd_bank, cmd_row, cmd_col, cmd_queue}),
    .q        ({stage_bank, stage_row, stage_col, stage_queue})
  );

  assign stage_read  = stage_cmd == CMD_RD;
  assign stage_write = stage_cmd == CMD_WR;

  // The output register is written only on phy clock falls and holds across the phy clock rise
  // that samples it, so the transfer does not depend on the order of same-time clock edges. It has
  // no reset, since a reset would change it at any edge. It takes CMD_NOP from the cleared issue
  // stage at the first phy clock fall after the controller reset.
  always_ff @(posedge clk)
    if (!tick) out_cmd <= stage_cmd;

  memctl_gated_reg #(.WIDTH(BANK_W + ROW_W + COL_W)) u_out_address (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (stage_cmd != CMD_NOP && !tick),
    .d        ({stage_bank, stage_row, stage_col}),
    .q        ({out_bank, out_row, out_col})
  );

  memctl_gated_reg #(.WIDTH(MASK_W)) u_out_mask (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (stage_write && !tick),
    .d        (stage_mask),
    .q        (out_wmask)
  );

  for (genvar s = 0; s < DATA_W / WRITE_SLICE; s++) begin : g_out_data
    memctl_gated_reg #(.WIDTH(WRITE_SLICE)) u_out_data (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (stage_write && !tick),
      .d        (stage_data[WRITE_SLICE*s +: WRITE_SLICE]),
      .q        (out_wdata[WRITE_SLICE*s +: WRITE_SLICE])
    );
  end

  // The constraints relax the hold check into the phy domain by one controller cycle, which holds
  // only because the outputs never change at the end of a tick cycle, where the phy clock rises.
  property outputs_stable_at_phy_rise;
    @(posedge clk) disable iff (!reset_n)
      tick |=> $stable({out_cmd, out_bank, out_row, out_col, out_wmask, out_wdata});
  endproperty

  assert property (outputs_stable_at_phy_rise);

endmodule
