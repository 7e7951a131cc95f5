module rdc_planted (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       start,
  output logic [3:0] mirror,
  output logic [3:0] held,
  output logic       seen_b
);

  // reset synchronizer, asserted and released at clk_a edges
  logic meta, stage, reset_n;

  always_ff @(posedge clk_a or negedge rst_n)
    if (!rst_n) meta <= 1'b0;
    else meta <= 1'b1;

  always_ff @(posedge clk_a) begin
    stage   <= meta;
    reset_n <= stage;
  end

  logic [3:0] count;

  always_ff @(posedge clk_a or negedge reset_n)
    if (!reset_n) count <= '0;
    else if (start) count <= count + 1'b1;

  always_ff @(posedge clk_a or negedge reset_n)
    if (!reset_n) mirror <= '0;
    else mirror <= count;

  logic gated_clock;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK (clk_a),
    .ENA (count != '0),
    .SE  (test_mode),
    .GCLK(gated_clock)
  );

  always_ff @(posedge gated_clock) held <= count;

  // level into clk_b through two flip-flops
  logic busy, busy_meta;

  always_ff @(posedge clk_a or negedge reset_n)
    if (!reset_n) busy <= 1'b0;
    else busy <= count != '0;

  always_ff @(posedge clk_b) begin
    busy_meta <= busy;
    seen_b    <= busy_meta;
  end

endmodule
