module memctl_tb_edge_check;

  // A register that a reset clears must change just after an edge of its receivers' clock, so
  // that all of them take the change at the same edge. Zero-delay simulation cannot show a
  // receiver resolving a late change on its own, but it shows a change that comes between edges.
  realtime ctl_edge = -1;
  bit      ctl_edge_rise = 1'b0;
  longint  changes [3] = '{0, 0, 0};

  // phase is 0 in the cycle that ends on a phy clock rise, or a parked clock's would-be rise
  always @(posedge memctl_tb.clk_ctl) begin
    ctl_edge      = $realtime;
    ctl_edge_rise = !memctl_tb.dut.phase;
  end

  // Each wait is an explicit event control, as in memctl_tb_fifo_check.
  initial forever begin
    @(memctl_tb.dut.request_empty);
    if (memctl_tb.checking) begin
      changes[0]++;
      if ($realtime != ctl_edge) memctl_tb.fail_rule("request FIFO empty flag changed between clk_ctl edges");
    end
  end

  initial forever begin
    @(memctl_tb.dut.u_phy_port.rdata_valid);
    if (memctl_tb.checking) begin
      changes[1]++;
      if ($realtime != ctl_edge) memctl_tb.fail_rule("phy read data valid changed between clk_ctl edges");
    end
  end

  initial forever begin
    @(memctl_tb.dut.u_scheduler.out_cmd);
    if (memctl_tb.checking) begin
      changes[2]++;
      if ($realtime != ctl_edge || ctl_edge_rise)
        memctl_tb.fail_rule("scheduler output command changed other than at a phy clock fall");
    end
  end

  function automatic void summarize();
    if (changes[0] == 0 || changes[1] == 0 || changes[2] == 0)
      memctl_tb.fail_rule("edge check saw no change of a watched signal");
    $display("edge check: request FIFO empty flag %0d, phy read data valid %0d, output command %0d changes",
             changes[0], changes[1], changes[2]);
  endfunction

endmodule
