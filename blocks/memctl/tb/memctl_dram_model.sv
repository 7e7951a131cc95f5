module memctl_dram_model
  import memctl_pkg::*;
  import memctl_tb_pkg::*;
(
  input  logic         phy_clk,
  input  logic         enable,
  input  logic         reinitialize,
  input  logic         controller_reset,
  input  logic [2:0]   phy_cmd,
  input  logic [3:0]   phy_bank,
  input  logic [14:0]  phy_row,
  input  logic [6:0]   phy_col,
  input  logic [127:0] phy_wdata,
  input  logic [15:0]  phy_wmask,
  output logic         phy_rdata_valid,
  output logic [127:0] phy_rdata
);

  localparam longint NEVER = -1_000_000;

  typedef struct {
    longint      due;
    logic [127:0] data;
  } read_return_t;

  logic [127:0] memory [logic [25:0]];

  logic         open [16];
  logic [14:0]  open_row [16];
  longint       last_act [16];
  longint       last_pre [16];
  longint       last_rd [16];
  longint       last_wr [16];
  longint       last_ref;
  longint       refresh_window_start;
  longint       cycle;
  int           reset_cycles;
  int           init_step;
  longint       init_start;
  bit           was_reinitializing;
  int           launched_before_reset;
  logic [25:0]  last_address;
  read_return_t returns [$];

  bit verbose;
  bit first_cycle_return;
  bit released;
  int errors;
  int count_act, count_pre, count_rd, count_wr, count_ref;

  initial begin
    for (int b = 0; b < 16; b++) begin
      open[b]     = 1'b0;
      open_row[b] = '0;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_rd[b]  = NEVER;
      last_wr[b]  = NEVER;
    end
    last_ref              = NEVER;
    refresh_window_start  = 0;
    cycle                 = 0;
    reset_cycles          = 0;
    init_step             = 0;
    init_start            = 0;
    was_reinitializing    = 1'b1;
    launched_before_reset = 0;
    last_address          = '0;
    first_cycle_return    = 1'b0;
    released              = 1'b0;
    errors                = 0;
    verbose               = $test$plusargs("verbose");
    {count_act, count_pre, count_rd, count_wr, count_ref} = '0;
    phy_rdata_valid       = 1'b0;
    phy_rdata             = '0;
  end

  function automatic string command_name(input logic [2:0] code);
    case (code)
      CMD_NOP: return "NOP";
      CMD_ACT: return "ACT";
      CMD_RD:  return "RD";
      CMD_WR:  return "WR";
      CMD_PRE: return "PRE";
      CMD_REF: return "REF";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  // first three failures of each rule are printed
  int rule_count [string];

  function automatic void violation(input string rule);
    errors++;
    if (!rule_count.exists(rule)) rule_count[rule] = 0;
    if (rule_count[rule]++ < 3)
      $display("BENCH FAIL %t dram: %s on %s bank %0d row %0d col %0d, phy cycle %0d", $realtime, rule,
               command_name(phy_cmd), phy_bank, phy_row, phy_col, cycle);
  endfunction

  // if and return, as in reference_beat of memctl_tb
  function automatic logic [127:0] read_beat(input logic [25:0] address);
    if (memory.exists(address)) return memory[address];
    return initial_beat(address);
  endfunction

  // phy_clk stops while rst_phy_n is asserted, so the reset is also taken from its edge. The
  // controller sees a reset two clk_ctl edges after the port, so the next two samples may still
  // hold commands that it launched before.
  always @(posedge reinitialize) begin
    refresh_window_start = cycle;
    init_step            = 0;
    was_reinitializing    = 1'b1;
    launched_before_reset = 2;
  end

  // Outputs change only on phy_clk rises, so the pins are sampled in the middle of the cycle.
  always @(negedge phy_clk) begin
    cycle++;

    if (reinitialize || !enable) refresh_window_start = cycle;
    reset_cycles = controller_reset ? reset_cycles + 1 : 0;
    if (reinitialize || !enable) init_step = 0;
    released = was_reinitializing && !reinitialize;
    if (released) init_start = cycle;
    was_reinitializing = reinitialize;

    if (enable) begin
      if (verbose && phy_cmd != CMD_NOP)
        $display("%t dram %s bank %0d row %0d col %0d mask %04h data %032h", $realtime, command_name(phy_cmd),
                 phy_bank, phy_row, phy_col, phy_wmask, phy_wdata);

      case (phy_cmd)
        CMD_NOP:
          if ({phy_row, phy_bank, phy_col} != last_address && cycle > 1)
            violation("phy_bank, phy_row or phy_col changed without a command");

        CMD_ACT: begin
          count_act++;
          if (open[phy_bank]) violation("ACT to an active bank");
          if (cycle - last_pre[phy_bank] < T_RP) violation("T_RP");
          open[phy_bank]     = 1'b1;
          open_row[phy_bank] = phy_row;
          last_act[phy_bank] = cycle;
        end

        CMD_RD, CMD_WR: begin
          logic [25:0] address;
          if (phy_cmd == CMD_RD) count_rd++;
          else count_wr++;
          if (!open[phy_bank]) violation("column command to a precharged bank");
          else if (cycle - last_act[phy_bank] < T_RCD) violation("T_RCD");
          address = {open_row[phy_bank], phy_bank, phy_col};
          if (phy_cmd == CMD_WR) begin
            memory[address] = byte_merge(read_beat(address), phy_wdata, phy_wmask);
            last_wr[phy_bank] = cycle;
          end else begin
            returns.push_back('{due: cycle + READ_LATENCY, data: read_beat(address)});
            last_rd[phy_bank] = cycle;
          end
        end

        CMD_PRE: begin
          count_pre++;
          if (open[phy_bank]) begin
            if (cycle - last_act[phy_bank] < T_RAS) violation("T_RAS");
            if (cycle - last_wr[phy_bank] < T_WR) violation("T_WR");
            if (cycle - last_rd[phy_bank] < T_RTP) violation("T_RTP");
            open[phy_bank]     = 1'b0;
            last_pre[phy_bank] = cycle;
          end
        end

        CMD_REF: begin
          count_ref++;
          for (int b = 0; b < 16; b++) begin
            if (open[b]) violation($sformatf("REF with bank %0d active", b));
            else if (cycle - last_pre[b] < T_RP) violation($sformatf("T_RP of bank %0d before REF", b));
          end
        end

        default: violation("unknown command");
      endcase

      if ((phy_cmd == CMD_ACT || phy_cmd == CMD_REF) && cycle - last_ref < T_RFC) violation("T_RFC");
      if (phy_cmd != CMD_NOP && reset_cycles >= 3) violation("command while rst_ctl_n is asserted");

      // initialization after a controller or phy reset
      if (phy_cmd != CMD_NOP && init_step >= 0 && !reinitialize && launched_before_reset == 0) begin
        if (cycle - init_start < INIT_WAIT) violation("command within INIT_WAIT of a reset release");
        else if (init_step < 16 && !(phy_cmd == CMD_PRE && phy_bank == 4'(init_step)))
          violation($sformatf("initialization expects PRE to bank %0d", init_step));
        else if (init_step == 16 && phy_cmd != CMD_REF) violation("initialization expects REF after the PRE sequence");
        init_step = init_step == 16 ? -1 : init_step + 1;
      end
      if (phy_cmd == CMD_REF) begin
        last_ref             = cycle;
        refresh_window_start = cycle;
      end

      if (cycle - refresh_window_start == T_REFI + 1) violation("T_REFI passed without REF");
    end
    if (launched_before_reset > 0) launched_before_reset--;
    last_address          = {phy_row, phy_bank, phy_col};

    // Read data drive. When the bench asks for it, read data is also driven in the first phy
    // cycle after a controller or phy reset ends, the oldest pending return brought forward or
    // a beat that no RD asked for.
    phy_rdata_valid = 1'b0;
    if (returns.size() != 0 && (returns[0].due <= cycle || (released && first_cycle_return))) begin
      read_return_t item;
      item            = returns.pop_front();
      phy_rdata_valid = 1'b1;
      phy_rdata       = item.data;
    end else if (released && first_cycle_return) begin
      phy_rdata_valid = 1'b1;
      phy_rdata       = {4{32'hdead_beef}};
    end
    if (released) first_cycle_return = 1'b0;
  end

endmodule
