module eccdp_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic meta, stage;

  // capture, so a pulse of any length is kept
  always_ff @(posedge clk or negedge async_reset_n)
    if (!async_reset_n) meta <= 1'b0;
    else meta <= 1'b1;

  // The output changes only at clock edges, so the registers it clears change like any other
  // register of the domain.
  always_ff @(posedge clk) begin
    stage   <= meta;
    reset_n <= stage;
  end

endmodule
