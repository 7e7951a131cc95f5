module memctl_tb_fifo_check #(
  parameter int DEPTH = 8
);

  localparam int PTR_W = $clog2(DEPTH);

  realtime written_at  [DEPTH];
  bit      written     [DEPTH];
  realtime changed_at  [DEPTH];
  realtime accepted_at [DEPTH];
  realtime last_edge = 0;
  longint  checked = 0;
  realtime closest = 0;

  initial begin
    foreach (accepted_at[e]) accepted_at[e] = -1;
    if ($bits(memctl_tb.dut.u_request_fifo.read_binary) != PTR_W + 1)
      $fatal(1, "memctl_tb_fifo_check: DEPTH %0d does not match the request FIFO", DEPTH);
  end

  // writes
  always @(posedge memctl_tb.dut.u_request_fifo.write_clk)
    if (memctl_tb.dut.u_request_fifo.push && !memctl_tb.dut.u_request_fifo.full) begin
      int entry;

      entry = int'(memctl_tb.dut.u_request_fifo.write_binary[PTR_W-1:0]);
      written_at[entry] = $realtime;
      written[entry]    = 1'b1;
      if (memctl_tb.checking && accepted_at[entry] == $realtime)
        memctl_tb.fail_rule("request FIFO entry changed while being accepted",
                            $sformatf(": entry %0d written at the accepting clk_ctl edge", entry));
    end

  // Storage is watched by value as well, so a change that bypasses push and full is seen.
  // The wait is an explicit event control because Verilator 5.046 turns always @(word) into
  // combinational logic, which never records the time of a change.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    initial forever begin
      @(memctl_tb.dut.u_request_fifo.storage[e]);
      changed_at[e] = $realtime;
      if (memctl_tb.checking && accepted_at[e] == $realtime)
        memctl_tb.fail_rule("request FIFO entry changed while being accepted",
                            $sformatf(": entry %0d changed at the accepting clk_ctl edge", e));
    end
  end

  // accepts
  always @(posedge memctl_tb.dut.u_request_fifo.read_clk) begin
    if (memctl_tb.checking && memctl_tb.dut.u_request_fifo.pop && !memctl_tb.dut.u_request_fifo.empty) begin
      int      entry;
      realtime distance, required;

      entry    = int'(memctl_tb.dut.u_request_fifo.read_binary[PTR_W-1:0]);
      distance = $realtime - written_at[entry];
      required = 2 * memctl_tb.ctl_period;
      accepted_at[entry] = $realtime;

      if (!written[entry]) begin
        memctl_tb.fail_rule("request FIFO entry accepted before it was written", $sformatf(": entry %0d", entry));
      end else begin
        if (checked == 0 || distance < closest) closest = distance;
        checked++;
        // 1 ps allows for clock half periods rounded to the time precision
        if (distance < required - 1ps)
          memctl_tb.fail_rule("request FIFO entry accepted less than two controller periods after its write",
                              $sformatf(": entry %0d written at %0.3f ns, %0.3f ns earlier, %0.3f ns required",
                                        entry, written_at[entry], distance, required));
      end

      if (changed_at[entry] > last_edge)
        memctl_tb.fail_rule("request FIFO entry changed while being accepted",
                            $sformatf(": entry %0d changed at %0.3f ns, after the clk_ctl edge at %0.3f ns",
                                      entry, changed_at[entry], last_edge));
    end
    last_edge = $realtime;
  end

  function automatic void summarize();
    if (checked == 0) memctl_tb.fail_rule("request FIFO check saw no accepted request");
    else
      $display("request FIFO accepts checked %0d, shortest write to accept %0.3f ns (%0.2f controller periods)",
               checked, closest, closest / memctl_tb.ctl_period);
  endfunction

endmodule
