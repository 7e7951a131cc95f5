// kit cells share this one file, so another kit replaces only this file
/* verilator lint_off DECLFILENAME */

module memctl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clock)
  );

endmodule

// gate of an SRAM clock pin
// The pin's 25 fF load gave the single-drive gate a 427 ps edge at the slow corner on the routed
// block (limit 320 ps); the flow may not size a clock gate, so the drive is chosen here. The double
// drive gives 181 ps into the pin and 2.8 fF of wire, the triple 124 ps, at the same function.
module memctl_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clock)
  );

endmodule

module memctl_clocks (
  input  logic clk_ctl,
  input  logic test_mode,
  input  logic reset_n,
  output logic phy_clock,
  output logic phase
);

  logic half_toggle;
  logic half_clock;
  logic select;
  logic select_n;

  // divide by two
  // The phy reset, synchronized to clk_ctl, is taken synchronously and parks the clock low, so a
  // reset never cuts a phase short.
  DFFASRHQNx1_ASAP7_75t_R u_half_reg (
    .CLK   (clk_ctl),
    .D     (half_toggle | ~reset_n),
    .RESETN(1'b1),
    .SETN  (1'b1),
    .QN    (half_toggle)
  );

  // the generated clock is defined on this buffer's output, not on the divider pin
  BUFx2_ASAP7_75t_R u_half_buf (
    .A(half_toggle),
    .Y(half_clock)
  );

  // test-mode mux, clk_ctl when test_mode is 1
  BUFx2_ASAP7_75t_R u_phy_mux_select (
    .A(test_mode),
    .Y(select)
  );

  INVx1_ASAP7_75t_R u_phy_mux_invert (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_R u_phy_mux (
    .A1(clk_ctl),
    .A2(select),
    .B1(half_clock),
    .B2(select_n),
    .Y (phy_clock)
  );

  // divider copy for controller logic, 0 in the cycle that ends on a phy clock rise
  always_ff @(posedge clk_ctl)
    if (!reset_n) phase <= 1'b0;
    else phase <= ~phase;

endmodule

module memctl_sram_bank #(
  parameter int SLICES = 4,
  parameter bit GATED  = 1'b1
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 access,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [32*SLICES-1:0] write_data,
  output logic [32*SLICES-1:0] read_data
);

  logic unused_test_mode;

  assign unused_test_mode = test_mode;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic sram_clock;

    if (GATED) begin : g_gate
      memctl_macro_clock_gate u_gate (
        .clk        (clk),
        .enable     (access),
        .test_enable(test_mode),
        .gated_clock(sram_clock)
      );
    end else begin : g_free
      assign sram_clock = clk;
    end

    fakeram7_256x32 u_sram (
      .clk    (sram_clock),
      .ce_in  (access),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data[32*s +: 32]),
      .rd_out (read_data[32*s +: 32])
    );
  end

endmodule
