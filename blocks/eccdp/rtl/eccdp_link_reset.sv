module eccdp_link_reset (
  input  logic clk,
  input  logic request_n,
  input  logic domain_reset_n,
  input  logic other_reset_n,
  output logic reset_n
);

  logic meta, stage, other_seen;

  // request capture
  always_ff @(posedge clk or negedge request_n)
    if (!request_n) meta <= 1'b0;
    else meta <= 1'b1;

  // The other end is sampled only while this end is in reset, so a sample taken before this end
  // asserted cannot release it.
  eccdp_sync u_other_sync (
    .clk    (clk),
    .reset_n(!reset_n),
    .d      (!other_reset_n),
    .q      (other_seen)
  );

  // asserts with the request or the domain reset, released once the other end has been seen in reset
  always_ff @(posedge clk) begin
    stage   <= meta;
    reset_n <= stage && domain_reset_n && (reset_n || other_seen);
  end

endmodule
