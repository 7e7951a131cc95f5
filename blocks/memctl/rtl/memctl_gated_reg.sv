module memctl_gated_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clock;

  memctl_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_mode),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock) q <= d;

endmodule
