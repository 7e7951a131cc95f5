module eccdp_tb_fifo_check #(
  parameter int  WIDTH = 8,
  parameter int  DEPTH = 8,
  localparam int PTR_W = $clog2(DEPTH)
) (
  input logic                         write_clk,
  input logic                         write_reset_n,
  input logic                         push,
  input logic [WIDTH-1:0]             push_data,
  input logic                         full,
  input logic [PTR_W:0]               write_binary,
  input logic [PTR_W:0]               write_gray,
  input logic                         read_clk,
  input logic                         read_reset_n,
  input logic                         pop,
  input logic                         empty,
  input logic [PTR_W:0]               read_binary,
  input logic [PTR_W:0]               read_gray,
  input logic [DEPTH-1:0][WIDTH-1:0]  storage
);

  realtime          written_at [DEPTH];
  bit               occupied [DEPTH];
  int               edges [DEPTH];
  logic [WIDTH-1:0] value [DEPTH];
  logic [PTR_W:0]   last_write_gray = '0;
  logic [PTR_W:0]   last_read_gray = '0;
  bit               write_fresh = 1'b1;
  bit               read_fresh = 1'b1;

  initial
    for (int e = 0; e < DEPTH; e++) begin
      occupied[e]   = 1'b0;
      edges[e]      = 0;
      written_at[e] = 0;
      value[e]      = '0;
    end

  // The two ends of the link reset assert apart. Until an end has asserted after the other,
  // what it takes over the crossing is left unchecked, since its own reset discards it.
  bit write_stale = 1'b0;
  bit read_stale = 1'b0;

  always @(negedge write_reset_n or negedge read_reset_n) begin
    for (int e = 0; e < DEPTH; e++) occupied[e] = 1'b0;
    write_fresh = 1'b1;
    read_fresh  = 1'b1;
    if (!write_reset_n && read_reset_n) read_stale = 1'b1;
    if (!read_reset_n && write_reset_n) write_stale = 1'b1;
  end

  // The ends are released apart, so one side may push while the other is still in reset.
  // Such an entry is read after the release.
  always @(posedge write_clk) begin
    if (!write_reset_n) begin
      for (int e = 0; e < DEPTH; e++) occupied[e] = 1'b0;
      write_fresh = 1'b1;
      write_stale = 1'b0;
    end else if (write_stale) begin
      write_fresh = 1'b1;
    end else begin
      if (!write_fresh && $countones(write_gray ^ last_write_gray) > 1 && eccdp_tb.checking)
        eccdp_tb.fail_rule("FIFO write pointer changed more than one Gray bit in a cycle",
                           $sformatf(" (%m): %b to %b", last_write_gray, write_gray));
      if (push && !full) begin
        int entry;
        entry = int'(write_binary[PTR_W-1:0]);
        if (occupied[entry] && eccdp_tb.checking)
          eccdp_tb.fail_rule("FIFO entry written again before it was read", $sformatf(" (%m): entry %0d", entry));
        occupied[entry]   = 1'b1;
        written_at[entry] = $realtime;
        edges[entry]      = 0;
        value[entry]      = push_data;
      end
      write_fresh = 1'b0;
    end
    last_write_gray = write_gray;
  end

  // Storage is read through a multiplexer once the pointer that covers the entry has passed
  // the two synchronizer stages, so an entry is taken at the earliest at the third read edge
  // after its write and must not change meanwhile.
  always @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_fresh = 1'b1;
      read_stale = 1'b0;
    end else if (read_stale) begin
      read_fresh = 1'b1;
    end else begin
      if (!read_fresh && $countones(read_gray ^ last_read_gray) > 1 && eccdp_tb.checking)
        eccdp_tb.fail_rule("FIFO read pointer changed more than one Gray bit in a cycle",
                           $sformatf(" (%m): %b to %b", last_read_gray, read_gray));
      if (pop && !empty) begin
        int entry;
        entry = int'(read_binary[PTR_W-1:0]);
        if (eccdp_tb.checking) begin
          if (!occupied[entry])
            eccdp_tb.fail_rule("FIFO entry read that was not written", $sformatf(" (%m): entry %0d", entry));
          else begin
            if (edges[entry] < 2)
              eccdp_tb.fail_rule("FIFO entry read before two destination clock edges had passed since its write",
                                 $sformatf(" (%m): entry %0d, %0d edges", entry, edges[entry]));
            if (storage[entry] !== value[entry])
              eccdp_tb.fail_rule("FIFO entry changed between its write and its read", $sformatf(" (%m): entry %0d", entry));
            eccdp_tb.u_crossing_check.fifo_reads++;
            if (edges[entry] < eccdp_tb.u_crossing_check.fifo_fewest_edges)
              eccdp_tb.u_crossing_check.fifo_fewest_edges = edges[entry];
          end
        end
        occupied[entry] = 1'b0;
      end
      for (int e = 0; e < DEPTH; e++)
        if (occupied[e] && written_at[e] < $realtime) edges[e]++;
      read_fresh = 1'b0;
    end
    last_read_gray = read_gray;
  end

endmodule

bind eccdp_async_fifo eccdp_tb_fifo_check #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_tb_fifo_check (
  .write_clk    (write_clk),
  .write_reset_n(write_reset_n),
  .push         (push),
  .push_data    (push_data),
  .full         (full),
  .write_binary (write_binary),
  .write_gray   (write_gray),
  .read_clk     (read_clk),
  .read_reset_n (read_reset_n),
  .pop          (pop),
  .empty        (empty),
  .read_binary  (read_binary),
  .read_gray    (read_gray),
  .storage      (storage)
);

module eccdp_tb_crossing_check;

  longint fifo_reads = 0;
  int     fifo_fewest_edges = 1000;
  longint settings_loads = 0;
  int     settings_fewest_edges = 1000;

  // scrub settings, held from the toggle until its acknowledgement
  logic        last_scrub = 1'b0;
  logic [15:0] last_interval = '0;
  logic        last_request = 1'b0;
  logic        last_busy = 1'b0;
  realtime     last_host_edge = 0;
  realtime     changed_at = -1.0e9;
  realtime     mem_edges [$];

  always @(posedge eccdp_tb.clk_host) begin
    // a host reset clears the settings while the host end of the link reset is asserted
    if (eccdp_tb.checking && !eccdp_tb.near_reset(4 * eccdp_tb.host_period) && eccdp_tb.dut.host_link_n) begin
      if (eccdp_tb.dut.settings_scrub != last_scrub || eccdp_tb.dut.settings_interval != last_interval) begin
        changed_at = last_host_edge;
        if (eccdp_tb.dut.settings_request == last_request)
          eccdp_tb.fail_rule("scrub settings changed without a toggle of the settings handshake");
        if (last_busy)
          eccdp_tb.fail_rule("scrub settings changed before the memory domain acknowledged the last copy");
      end
    end else if (eccdp_tb.dut.settings_scrub != last_scrub || eccdp_tb.dut.settings_interval != last_interval) begin
      changed_at = last_host_edge;
    end
    last_scrub     = eccdp_tb.dut.settings_scrub;
    last_interval  = eccdp_tb.dut.settings_interval;
    last_request   = eccdp_tb.dut.settings_request;
    last_busy      = eccdp_tb.dut.u_host.settings_busy;
    last_host_edge = $realtime;
  end

  // The memory domain reads the settings at least two of its cycles after they last changed.
  logic [15:0] last_gray [3];
  bit          gray_fresh = 1'b1;
  realtime     last_mem_edge = 0;

  always @(posedge eccdp_tb.clk_mem) begin
    logic [15:0] gray [3];

    if (eccdp_tb.dut.u_mem.settings_load && eccdp_tb.checking) begin
      int edges;
      edges = 0;
      foreach (mem_edges[k]) if (mem_edges[k] > changed_at) edges++;
      settings_loads++;
      if (edges < settings_fewest_edges) settings_fewest_edges = edges;
      if (edges < 2)
        eccdp_tb.fail_rule("scrub settings read by the memory domain less than two cycles after they changed",
                           $sformatf(": %0d memory edges", edges));
    end
    mem_edges.push_back($realtime);
    if (mem_edges.size() > 4) void'(mem_edges.pop_front());

    // scrub counters cross in Gray code, one bit changing at a time
    gray[0] = eccdp_tb.dut.scrub_corrected_gray;
    gray[1] = eccdp_tb.dut.scrub_uncorrectable_gray;
    gray[2] = eccdp_tb.dut.scrub_passes_gray;
    // a memory reset clears the counters at the third memory edge after rst_mem_n falls at the latest
    if (!eccdp_tb.rst_mem_n || $realtime - eccdp_tb.mem_reset_at <= 4 * eccdp_tb.mem_slow()) gray_fresh = 1'b1;
    else begin
      if (!gray_fresh && eccdp_tb.checking)
        for (int k = 0; k < 3; k++)
          if ($countones(gray[k] ^ last_gray[k]) > 1)
            eccdp_tb.fail_rule("scrub counter changed more than one Gray bit in a memory cycle",
                               $sformatf(": counter %0d, %h to %h", k, last_gray[k], gray[k]));
      gray_fresh = 1'b0;
    end
    last_gray     = gray;
    last_mem_edge = $realtime;
  end

  function automatic void summarize();
    $display("crossings: FIFO reads checked %0d, fewest destination edges between write and read %0d",
             fifo_reads, fifo_fewest_edges);
    $display("crossings: settings copies %0d, fewest memory edges between change and copy %0d", settings_loads,
             settings_fewest_edges);
    if (eccdp_tb.checking && fifo_reads == 0) eccdp_tb.fail("the FIFO check saw no read");
  endfunction

endmodule
