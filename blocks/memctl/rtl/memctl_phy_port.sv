module memctl_phy_port
  import memctl_pkg::*;
#(parameter int WRITE_SLICE = 32, parameter bit READ_QUALIFIED = 1'b0) (
  input  logic              phy_clock,
  input  logic              reset_n,
  input  logic              test_mode,
  input  logic              clk,
  input  logic              phase,
  input  logic              phy_active,

  input  logic [2:0]        cmd,
  input  logic [BANK_W-1:0] bank,
  input  logic [ROW_W-1:0]  row,
  input  logic [COL_W-1:0]  col,
  input  logic [DATA_W-1:0] wdata,
  input  logic [MASK_W-1:0] wmask,

  output logic [2:0]        phy_cmd,
  output logic [BANK_W-1:0] phy_bank,
  output logic [ROW_W-1:0]  phy_row,
  output logic [COL_W-1:0]  phy_col,
  output logic [DATA_W-1:0] phy_wdata,
  output logic [MASK_W-1:0] phy_wmask,

  input  logic              phy_rdata_valid,
  input  logic [DATA_W-1:0] phy_rdata,
  output logic              rdata_valid,
  output logic [DATA_W-1:0] rdata
);

  // command out
  // The command is cleared from the synchronized phy reset and only at a controller edge where
  // the phy clock rises or would rise, so a command launched before the reset is still whole
  // at the falling edge that ends the phase. Clearing it when rst_phy_n asserts would leave its
  // address on the pins without it. The clear is released only at phy clock falls, and the
  // address register is held with it, because the first phy clock rise after a phy reset still
  // sees the command that the scheduler's output register held through the reset.
  // A phy reset of one clk_ctl cycle can fall entirely on a phy clock fall, so a reset seen
  // there is kept as reset_missed and clears the command at the next rise.
  logic command_reset_n, reset_missed;

  always_ff @(posedge clk)
    if (phase) begin
      command_reset_n <= command_reset_n || phy_active;
      reset_missed    <= !phy_active;
    end else begin
      command_reset_n <= command_reset_n && phy_active && !reset_missed;
      reset_missed    <= 1'b0;
    end

  // The functional constraints check hold from this register one controller cycle late, which
  // holds only because the clear is released at a phy clock fall.
  property command_release_at_phy_fall;
    @(posedge clk) $rose(command_reset_n) |-> $past(phase);
  endproperty

  assert property (command_release_at_phy_fall);

  always_ff @(posedge phy_clock or negedge command_reset_n)
    if (!command_reset_n) phy_cmd <= CMD_NOP;
    else phy_cmd <= cmd;

  memctl_gated_reg #(.WIDTH(BANK_W + ROW_W + COL_W)) u_address (
    .clk      (phy_clock),
    .test_mode(test_mode),
    .enable   (cmd != CMD_NOP && command_reset_n && !reset_missed),
    .d        ({bank, row, col}),
    .q        ({phy_bank, phy_row, phy_col})
  );

  memctl_gated_reg #(.WIDTH(MASK_W)) u_wmask (
    .clk      (phy_clock),
    .test_mode(test_mode),
    .enable   (cmd == CMD_WR),
    .d        (wmask),
    .q        (phy_wmask)
  );

  for (genvar s = 0; s < DATA_W / WRITE_SLICE; s++) begin : g_wdata
    memctl_gated_reg #(.WIDTH(WRITE_SLICE)) u_wdata (
      .clk      (phy_clock),
      .test_mode(test_mode),
      .enable   (cmd == CMD_WR),
      .d        (wdata[WRITE_SLICE*s +: WRITE_SLICE]),
      .q        (phy_wdata[WRITE_SLICE*s +: WRITE_SLICE])
    );
  end

  // read data in
  always_ff @(posedge phy_clock or negedge reset_n)
    if (!reset_n) rdata_valid <= 1'b0;
    else rdata_valid <= phy_rdata_valid;

  for (genvar s = 0; s < DATA_W / 32; s++) begin : g_rdata
    memctl_gated_reg #(.WIDTH(32)) u_rdata (
      .clk      (phy_clock),
      .test_mode(test_mode),
      .enable   (READ_QUALIFIED ? phy_rdata_valid && reset_n : phy_rdata_valid),
      .d        (phy_rdata[32*s +: 32]),
      .q        (rdata[32*s +: 32])
    );
  end

endmodule
