module memctl_link_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic far_n,
  output logic reset_n,
  output logic seen
);

  logic meta, stage, far_meta, far_stage;

  // request, as in memctl_reset_sync
  always_ff @(posedge clk or negedge async_reset_n)
    if (!async_reset_n) meta <= 1'b0;
    else meta <= 1'b1;

  // far_n is sampled only while this end is in reset, so a 0 that reaches seen was taken after
  // this end asserted and not left over from an earlier reset
  always_ff @(posedge clk) begin
    far_meta  <= far_n || reset_n;
    far_stage <= far_meta;
  end

  // release once the request is gone and the far end has answered
  always_ff @(posedge clk) begin
    stage   <= meta;
    seen    <= !reset_n && (seen || !far_stage);
    reset_n <= stage && (reset_n || seen);
  end

endmodule
