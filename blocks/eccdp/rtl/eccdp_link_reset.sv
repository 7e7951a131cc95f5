module eccdp_link_reset (
  input  logic clk,
  input  logic request_n,
  input  logic domain_reset_n,
  input  logic other_reset_n,
  output logic reset_n
);

  logic       meta, stage, other_synced;
  logic [1:0] held;

  // request capture
  always_ff @(posedge clk or negedge request_n)
    if (!request_n) meta <= 1'b0;
    else meta <= 1'b1;

  eccdp_sync u_other_sync (
    .clk    (clk),
    .reset_n(1'b1),
    .d      (other_reset_n),
    .q      (other_synced)
  );

  // Asserted with the request or the domain reset. The other end counts as seen in reset only
  // from a sample taken while this end already was, so a stale sample cannot release it.
  always_ff @(posedge clk) begin
    stage   <= meta;
    held    <= {held[0], !reset_n};
    reset_n <= stage && domain_reset_n && (reset_n || (held[1] && !other_synced));
  end

endmodule
