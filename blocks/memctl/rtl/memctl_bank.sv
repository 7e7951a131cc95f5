module memctl_bank
  import memctl_pkg::*;
#(
  parameter int HIT_LIMIT = 8
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             reset_n,
  input  logic             tick,
  input  logic             activate,
  input  logic             precharge,
  input  logic             read,
  input  logic             write,
  input  logic             refresh,
  input  logic [ROW_W-1:0] activate_row,
  output logic             open,
  output logic [ROW_W-1:0] open_row,
  output logic             column_ready,
  output logic             precharge_ready,
  output logic             activate_ready,
  output logic             streak_limit
);

  localparam int COLUMN_W    = $clog2(T_RCD + 1);
  localparam int PRECHARGE_W = $clog2(T_RAS + 1);
  localparam int ACTIVATE_W  = $clog2(T_RFC + 1);
  localparam int STREAK_W    = $clog2(HIT_LIMIT + 1);

  function automatic int max3(input int a, input int b, input int c);
    int m;
    m = a > b ? a : b;
    return m > c ? m : c;
  endfunction

  // row state
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) open <= 1'b0;
    else if (activate) open <= 1'b1;
    else if (precharge) open <= 1'b0;

  memctl_gated_reg #(.WIDTH(ROW_W)) u_open_row (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (activate),
    .d        (activate_row),
    .q        (open_row)
  );

  // each wait counts the phy cycles left before its command class is legal, and stays
  // clocked while nonzero, so its gate enable comes from its own value
  logic [COLUMN_W-1:0]    column_wait, column_next;
  logic [PRECHARGE_W-1:0] precharge_wait, precharge_next;
  logic [ACTIVATE_W-1:0]  activate_wait, activate_next;
  int                     column_load, precharge_load, activate_load;

  always_comb begin
    column_load    = activate ? T_RCD - 1 : 0;
    precharge_load = max3(activate ? T_RAS - 1 : 0, read ? T_RTP - 1 : 0, write ? T_WR - 1 : 0);
    activate_load  = precharge ? T_RP - 1 : (refresh ? T_RFC - 1 : 0);

    column_next    = column_wait == 0 ? '0 : column_wait - 1'b1;
    precharge_next = precharge_wait == 0 ? '0 : precharge_wait - 1'b1;
    activate_next  = activate_wait == 0 ? '0 : activate_wait - 1'b1;

    if (column_load > int'(column_next)) column_next = COLUMN_W'(column_load);
    if (precharge_load > int'(precharge_next)) precharge_next = PRECHARGE_W'(precharge_load);
    if (activate_load > int'(activate_next)) activate_next = ACTIVATE_W'(activate_load);
  end

  memctl_gated_reg_reset #(.WIDTH(COLUMN_W)) u_column_wait (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (activate || (tick && column_wait != 0)),
    .d        (column_next),
    .q        (column_wait)
  );

  memctl_gated_reg_reset #(.WIDTH(PRECHARGE_W)) u_precharge_wait (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (activate || read || write || (tick && precharge_wait != 0)),
    .d        (precharge_next),
    .q        (precharge_wait)
  );

  memctl_gated_reg_reset #(.WIDTH(ACTIVATE_W)) u_activate_wait (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (precharge || refresh || (tick && activate_wait != 0)),
    .d        (activate_next),
    .q        (activate_wait)
  );

  assign column_ready    = column_wait == 0;
  assign precharge_ready = precharge_wait == 0;
  assign activate_ready  = activate_wait == 0;

  // row hit streak since activation
  logic [STREAK_W-1:0] streak;

  memctl_gated_reg_reset #(.WIDTH(STREAK_W)) u_streak (
    .clk      (clk),
    .test_mode(test_mode),
    .reset_n  (reset_n),
    .enable   (activate || ((read || write) && !streak_limit)),
    .d        (activate ? '0 : streak + 1'b1),
    .q        (streak)
  );

  assign streak_limit = streak >= STREAK_W'(HIT_LIMIT);

endmodule
