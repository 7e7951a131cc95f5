module probe_small (
  input  wire       clk,
  input  wire       clk_b,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       in_valid,
  input  wire [7:0] in_data,
  input  wire       in_b,
  output wire [7:0] out_data,
  output wire [7:0] out_ram,
  output wire       out_sync
);

  // free-running control
  reg [7:0] count;
  reg [7:0] accum;
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
      accum <= 8'd0;
    end else begin
      count <= count + 8'd1;
      accum <= {accum[6:0], accum[7]} ^ in_data ^ q_wide[7:0];
    end
  end

  // enables
  wire busy;
  wire enable_shared = in_valid & count[0];
  wire enable_self   = (in_valid & count[1]) | busy;
  wire enable_wide   = count[2] ^ in_data[7];
  wire enable_inv    = count[4] ^ in_valid;
  wire enable_ram    = in_valid | count[5];
  wire enable_bypass = count[6] & in_valid;

  // clock gates
  wire gclk_a0, gclk_a1, gclk_a2, gclk_self, gclk_wide, gclk_inv, gclk_ram, gclk_bypass;
  ICGx1_ASAP7_75t_R u_cg_a0     (.CLK(clk), .ENA(enable_shared), .SE(test_mode), .GCLK(gclk_a0));
  ICGx1_ASAP7_75t_R u_cg_a1     (.CLK(clk), .ENA(enable_shared), .SE(test_mode), .GCLK(gclk_a1));
  ICGx1_ASAP7_75t_R u_cg_a2     (.CLK(clk), .ENA(enable_shared), .SE(test_mode), .GCLK(gclk_a2));
  ICGx1_ASAP7_75t_R u_cg_self   (.CLK(clk), .ENA(enable_self),   .SE(test_mode), .GCLK(gclk_self));
  ICGx1_ASAP7_75t_R u_cg_wide   (.CLK(clk), .ENA(enable_wide),   .SE(test_mode), .GCLK(gclk_wide));
  ICGx1_ASAP7_75t_R u_cg_inv    (.CLK(clk), .ENA(enable_inv),    .SE(test_mode), .GCLK(gclk_inv));
  ICGx1_ASAP7_75t_R u_cg_ram    (.CLK(clk), .ENA(enable_ram),    .SE(test_mode), .GCLK(gclk_ram));
  ICGx1_ASAP7_75t_R u_cg_bypass (.CLK(clk), .ENA(enable_bypass), .SE(test_mode), .GCLK(gclk_bypass));

  // inverted branch
  wire gclk_inv_n;
  INVx1_ASAP7_75t_R u_ck_inv (.A(gclk_inv), .Y(gclk_inv_n));

  // test-mode clock mux
  wire test_mode_n, clk_bypass;
  INVx1_ASAP7_75t_R u_ck_sel_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_ck_mux (.A1(gclk_bypass), .A2(test_mode_n), .B1(clk), .B2(test_mode), .Y(clk_bypass));

  // gated banks
  wire [7:0]  qn_a0, q_a0, qn_a2, q_a2, qn_self, q_self, qn_bypass, q_bypass;
  wire [3:0]  qn_a1, q_a1, qn_inv, q_inv;
  wire [15:0] qn_wide, q_wide;
  assign q_a0 = ~qn_a0;
  assign q_a1 = ~qn_a1;
  assign q_a2 = ~qn_a2;
  assign q_self = ~qn_self;
  assign q_wide = ~qn_wide;
  assign q_inv = ~qn_inv;
  assign q_bypass = ~qn_bypass;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : bank_a0
      DFFHQNx1_ASAP7_75t_R u_ff (.CLK(gclk_a0), .D(in_data[i] ^ count[i]), .QN(qn_a0[i]));
    end
    for (i = 0; i < 4; i = i + 1) begin : bank_a1
      DFFHQNx1_ASAP7_75t_R u_ff (.CLK(gclk_a1), .D(q_a0[i] & in_data[i+4]), .QN(qn_a1[i]));
    end
    for (i = 0; i < 8; i = i + 1) begin : bank_a2
      DFFHQNx1_ASAP7_75t_R u_ff (.CLK(gclk_a2), .D(q_a2[(i+1)%8] ^ in_data[i]), .QN(qn_a2[i]));
    end
    for (i = 0; i < 8; i = i + 1) begin : bank_self
      DFFHQNx1_ASAP7_75t_R u_ff (.CLK(gclk_self), .D(q_self[(i+7)%8] | (in_data[i] & count[3])), .QN(qn_self[i]));
    end
    for (i = 0; i < 16; i = i + 1) begin : bank_wide
      DFFHQNx1_ASAP7_75t_R u_ff (.CLK(gclk_wide), .D(q_wide[(i+3)%16] ^ (in_data[i%8] & q_a2[i%8])), .QN(qn_wide[i]));
    end
    for (i = 0; i < 4; i = i + 1) begin : bank_inv
      DFFHQNx1_ASAP7_75t_R u_ff (.CLK(gclk_inv_n), .D(q_inv[(i+1)%4] ^ q_wide[i]), .QN(qn_inv[i]));
    end
    for (i = 0; i < 8; i = i + 1) begin : bank_bypass
      DFFHQNx1_ASAP7_75t_R u_ff (.CLK(clk_bypass), .D(q_bypass[i] ^ accum[i]), .QN(qn_bypass[i]));
    end
  endgenerate

  // self-enabling register under u_cg_self
  DFFHQNx1_ASAP7_75t_R u_busy (.CLK(gclk_self), .D(~((in_valid & count[1]) | (busy & ~count[3]))), .QN(busy));

  // sram clocked by a gate
  wire [31:0] ram_data;
  fakeram7_256x32 u_ram (
    .clk(gclk_ram),
    .ce_in(in_valid),
    .we_in(in_data[0]),
    .addr_in(count),
    .wd_in({q_a0, q_a2, q_self, q_inv, q_inv}),
    .rd_out(ram_data)
  );
  assign out_ram = ram_data[7:0] ^ ram_data[15:8] ^ ram_data[23:16] ^ ram_data[31:24];

  // second-clock toggle and synchronizer
  reg toggle_b;
  always @(posedge clk_b) begin
    if (!rst_n)
      toggle_b <= 1'b0;
    else
      toggle_b <= toggle_b ^ in_b;
  end

  wire sync_stage1_n, sync_stage2_n;
  DFFHQNx1_ASAP7_75t_R u_sync1 (.CLK(clk), .D(toggle_b), .QN(sync_stage1_n));
  DFFHQNx1_ASAP7_75t_R u_sync2 (.CLK(clk), .D(sync_stage1_n), .QN(sync_stage2_n));
  assign out_sync = sync_stage2_n;

  assign out_data = q_a0 ^ {q_a1, q_a1} ^ q_a2 ^ q_self ^ q_wide[7:0] ^ q_wide[15:8] ^ q_bypass;

endmodule
