module rdc_planted (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       start,
  output logic [3:0] mirror,
  output logic [3:0] held
);

  // reset synchronizer, asserted as soon as rst_n falls
  logic meta, reset_n;

  always_ff @(posedge clk_a or negedge rst_n)
    if (!rst_n) begin
      meta    <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      meta    <= 1'b1;
      reset_n <= meta;
    end

  logic [3:0] count;

  always_ff @(posedge clk_a or negedge reset_n)
    if (!reset_n) count <= '0;
    else if (start) count <= count + 1'b1;

  // cleared by the same reset
  always_ff @(posedge clk_a or negedge reset_n)
    if (!reset_n) mirror <= '0;
    else mirror <= count;

  // no reset, behind a kit clock gate
  logic gated_clock;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK (clk_a),
    .ENA (count != '0),
    .SE  (test_mode),
    .GCLK(gated_clock)
  );

  always_ff @(posedge gated_clock) held <= count;

  logic unused_clock;
  assign unused_clock = clk_b;

endmodule
