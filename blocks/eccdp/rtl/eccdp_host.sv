module eccdp_host
  import eccdp_pkg::*;
#(
  parameter int  BANK_WIDTH = 16,
  localparam int REQUEST_W  = 1 + ADDR_W + CODE_W
) (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  reset_n,
  input  logic                  link_reset_n,
  input  logic                  count_reset_n,
  input  logic                  settings_reset_n,
  input  logic                  link_hold,

  input  logic                  host_req_valid,
  output logic                  host_req_ready,
  input  logic                  host_req_write,
  input  logic [ADDR_W-1:0]     host_req_addr,
  input  logic [DATA_W-1:0]     host_req_data,

  output logic                  host_rsp_valid,
  input  logic                  host_rsp_ready,
  output logic [DATA_W-1:0]     host_rsp_data,
  output logic [1:0]            host_rsp_status,

  input  logic                  cfg_valid,
  output logic                  cfg_ready,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata,

  output logic                  request_push,
  output logic [REQUEST_W-1:0]  request_data,
  input  logic                  request_full,

  output logic                  response_pop,
  input  logic [CODE_W-1:0]     response_data,
  input  logic                  response_empty,

  output logic                  log_pop,
  input  logic [LOG_W-1:0]      log_data,
  input  logic                  log_empty,

  output logic                  settings_request,
  input  logic                  settings_acknowledge,
  output logic                  settings_scrub,
  output logic [15:0]           settings_interval,

  input  logic [COUNT_W-1:0]    scrub_corrected_gray,
  input  logic [COUNT_W-1:0]    scrub_uncorrectable_gray,
  input  logic [COUNT_W-1:0]    scrub_passes_gray
);

  // ports closed from a host reset until the memory end has answered
  logic port_open;

  assign port_open = reset_n && !link_hold;

  // request stage
  logic              stage_valid, stage_write;
  logic [ADDR_W-1:0] stage_address;
  logic [DATA_W-1:0] stage_data;
  logic              accept, push_done;

  assign host_req_ready = port_open && link_reset_n && (!stage_valid || !request_full);
  assign accept         = host_req_valid && host_req_ready;
  assign push_done      = stage_valid && !request_full;

  always_ff @(posedge clk or negedge link_reset_n)
    if (!link_reset_n) stage_valid <= 1'b0;
    else stage_valid <= accept || (stage_valid && request_full);

  eccdp_gated_reg #(.WIDTH(1 + ADDR_W)) u_stage_address (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (accept),
    .d          ({host_req_write, host_req_addr}),
    .q          ({stage_write, stage_address})
  );

  eccdp_gated_reg #(.WIDTH(DATA_W), .BANK_WIDTH(BANK_WIDTH)) u_stage_data (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (accept && host_req_write),
    .d          (host_req_data),
    .q          (stage_data)
  );

  // encode and inject
  logic [CODE_W-1:0]  stage_code;
  logic [DATA_W-1:0]  inject_data;
  logic [CHECK_W-1:0] inject_check;
  logic [1:0]         inject_mode;
  logic               inject;

  eccdp_encoder u_encoder (
    .data(stage_data),
    .code(stage_code)
  );

  assign inject       = stage_write && inject_mode != INJECT_OFF;
  assign request_push = stage_valid;
  assign request_data = {stage_write, stage_address,
                         stage_code ^ (inject ? {inject_check, inject_data} : '0)};

  // register port
  logic        cfg_accept, settings_busy;
  logic        write_control, write_interval, write_check, inject_done;
  logic [3:0]  write_inject;
  logic        control_scrub;

  assign cfg_ready  = port_open && !(settings_busy && cfg_write
                                   && (cfg_addr == REG_CONTROL || cfg_addr == REG_SCRUB_INTERVAL));
  assign cfg_accept = cfg_valid && cfg_ready;

  assign write_control  = cfg_accept && cfg_write && cfg_addr == REG_CONTROL;
  assign write_interval = cfg_accept && cfg_write && cfg_addr == REG_SCRUB_INTERVAL;
  assign write_check    = cfg_accept && cfg_write && cfg_addr == REG_INJECT_CHECK;
  assign inject_done    = push_done && inject && inject_mode == INJECT_ONCE;

  for (genvar k = 0; k < 4; k++) begin : g_write_inject
    assign write_inject[k] = cfg_accept && cfg_write && cfg_addr == REG_INJECT_DATA0 + CFG_ADDR_W'(k);
  end

  // The scrub settings are read by the memory domain, so a host reset clears them only while
  // the memory end is held in reset.
  eccdp_gated_reg_reset #(.WIDTH(3)) u_control (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (settings_reset_n),
    .enable     (write_control || inject_done),
    .d          (write_control ? cfg_wdata[2:0] : {INJECT_OFF, control_scrub}),
    .q          ({inject_mode, control_scrub})
  );

  eccdp_gated_reg_reset #(.WIDTH(16), .RESET_VALUE(INTERVAL_RESET)) u_interval (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (settings_reset_n),
    .enable     (write_interval),
    .d          (cfg_wdata[15:0]),
    .q          (settings_interval)
  );

  for (genvar k = 0; k < 4; k++) begin : g_inject_data
    localparam int LOW  = 32 * k;
    localparam int BITS = DATA_W - LOW < 32 ? DATA_W - LOW : 32;

    eccdp_gated_reg_reset #(.WIDTH(BITS)) u_inject_data (
      .clk        (clk),
      .test_enable(test_mode),
      .reset_n    (reset_n),
      .enable     (write_inject[k]),
      .d          (cfg_wdata[BITS-1:0]),
      .q          (inject_data[LOW +: BITS])
    );
  end

  eccdp_gated_reg_reset #(.WIDTH(CHECK_W)) u_inject_check (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (reset_n),
    .enable     (write_check),
    .d          (cfg_wdata[CHECK_W-1:0]),
    .q          (inject_check)
  );

  assign settings_scrub = control_scrub;

  // scrub settings handshake
  // The toggle leaves every link reset at 1 against the memory side's 0, so the settings
  // are copied again after a reset of either domain.
  logic acknowledge_synced;

  always_ff @(posedge clk or negedge link_reset_n)
    if (!link_reset_n) settings_request <= 1'b1;
    else if (write_control || write_interval) settings_request <= !settings_request;

  eccdp_sync u_settings_acknowledge_sync (
    .clk    (clk),
    .reset_n(link_reset_n),
    .d      (settings_acknowledge),
    .q      (acknowledge_synced)
  );

  assign settings_busy = settings_request != acknowledge_synced;

  // scrub counters from the memory domain
  logic [COUNT_W-1:0] corrected_gray, uncorrectable_gray, passes_gray;
  logic [COUNT_W-1:0] scrub_corrected, scrub_uncorrectable, scrub_passes;

  eccdp_sync #(.WIDTH(COUNT_W)) u_corrected_count_sync (
    .clk    (clk),
    .reset_n(count_reset_n),
    .d      (scrub_corrected_gray),
    .q      (corrected_gray)
  );

  eccdp_sync #(.WIDTH(COUNT_W)) u_uncorrectable_count_sync (
    .clk    (clk),
    .reset_n(count_reset_n),
    .d      (scrub_uncorrectable_gray),
    .q      (uncorrectable_gray)
  );

  eccdp_sync #(.WIDTH(COUNT_W)) u_passes_count_sync (
    .clk    (clk),
    .reset_n(count_reset_n),
    .d      (scrub_passes_gray),
    .q      (passes_gray)
  );

  // previous samples
  // A memory reset moves a counter to zero in one step, which the synchronizer can take mixed for
  // one sample, so a value is used only once two successive samples agree.
  logic [COUNT_W-1:0] corrected_last, uncorrectable_last, passes_last;

  always_ff @(posedge clk or negedge count_reset_n)
    if (!count_reset_n) begin
      corrected_last     <= '0;
      uncorrectable_last <= '0;
      passes_last        <= '0;
    end else begin
      corrected_last     <= corrected_gray;
      uncorrectable_last <= uncorrectable_gray;
      passes_last        <= passes_gray;
    end

  // group prefixes of the Gray values, refreshed whenever they move
  // The conversion is split at these registers because synthesis mapped the one-step form to a
  // chain of 15 XORs, 3.2 ns at the slow corner, in front of the read data multiplexer.
  logic [COUNT_W-1:0] corrected_prefix, uncorrectable_prefix, passes_prefix;

  eccdp_gated_reg_reset #(.WIDTH(COUNT_W)) u_scrub_corrected (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (count_reset_n),
    .enable     (gray_group_prefix(corrected_gray) != corrected_prefix && corrected_gray == corrected_last),
    .d          (gray_group_prefix(corrected_gray)),
    .q          (corrected_prefix)
  );

  eccdp_gated_reg_reset #(.WIDTH(COUNT_W)) u_scrub_uncorrectable (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (count_reset_n),
    .enable     (gray_group_prefix(uncorrectable_gray) != uncorrectable_prefix && uncorrectable_gray == uncorrectable_last),
    .d          (gray_group_prefix(uncorrectable_gray)),
    .q          (uncorrectable_prefix)
  );

  eccdp_gated_reg_reset #(.WIDTH(COUNT_W)) u_scrub_passes (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (count_reset_n),
    .enable     (gray_group_prefix(passes_gray) != passes_prefix && passes_gray == passes_last),
    .d          (gray_group_prefix(passes_gray)),
    .q          (passes_prefix)
  );

  assign scrub_corrected     = gray_group_binary(corrected_prefix);
  assign scrub_uncorrectable = gray_group_binary(uncorrectable_prefix);
  assign scrub_passes        = gray_group_binary(passes_prefix);

  // read data
  logic               read_accept;
  logic [COUNT_W-1:0] read_corrected, read_uncorrectable;
  logic [31:0]        read_value;

  assign read_accept = cfg_accept && !cfg_write;
  assign log_pop     = read_accept && cfg_addr == REG_LOG;

  always_comb
    case (cfg_addr)
      REG_CONTROL:        read_value = {23'd0, settings_busy, 5'd0, inject_mode, control_scrub};
      REG_SCRUB_INTERVAL: read_value = {16'd0, settings_interval};
      REG_INJECT_DATA0:   read_value = inject_data[31:0];
      4'd3:               read_value = inject_data[63:32];
      4'd4:               read_value = inject_data[95:64];
      4'd5:               read_value = {8'd0, inject_data[119:96]};
      REG_INJECT_CHECK:   read_value = {24'd0, inject_check};
      REG_READ_COUNTS:    read_value = {read_uncorrectable, read_corrected};
      REG_SCRUB_COUNTS:   read_value = {scrub_uncorrectable, scrub_corrected};
      REG_SCRUB_PASSES:   read_value = {16'd0, scrub_passes};
      REG_LOG:            read_value = log_empty ? '0 : {1'b1, 14'd0, log_data};
      default:            read_value = '0;
    endcase

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) cfg_rvalid <= 1'b0;
    else cfg_rvalid <= read_accept;

  eccdp_gated_reg_reset #(.WIDTH(32)) u_read_data (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (reset_n),
    .enable     (read_accept || cfg_rvalid),
    .d          (read_accept ? read_value : '0),
    .q          (cfg_rdata)
  );

  // decode pipeline: capture, syndrome, correct
  logic               capture_valid, syndrome_valid, output_valid;
  logic               capture_ready, syndrome_ready, output_ready;
  logic               syndrome_load, output_load;
  logic [CODE_W-1:0]  capture_code, syndrome_code, corrected;
  logic [CHECK_W-1:0] syndrome_next, syndrome;
  logic [1:0]         status;

  assign output_ready   = !output_valid || host_rsp_ready;
  assign syndrome_ready = !syndrome_valid || output_ready;
  assign capture_ready  = !capture_valid || syndrome_ready;
  assign response_pop   = !response_empty && capture_ready;
  assign syndrome_load  = capture_valid && syndrome_ready;
  assign output_load    = syndrome_valid && output_ready;

  always_ff @(posedge clk or negedge link_reset_n)
    if (!link_reset_n) begin
      capture_valid  <= 1'b0;
      syndrome_valid <= 1'b0;
      output_valid   <= 1'b0;
    end else begin
      capture_valid  <= response_pop || (capture_valid && !syndrome_load);
      syndrome_valid <= syndrome_load || (syndrome_valid && !output_load);
      output_valid   <= output_load || (output_valid && !host_rsp_ready);
    end

  eccdp_gated_reg #(.WIDTH(CODE_W), .BANK_WIDTH(BANK_WIDTH)) u_capture (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (response_pop),
    .d          (response_data),
    .q          (capture_code)
  );

  eccdp_syndrome u_syndrome (
    .code    (capture_code),
    .syndrome(syndrome_next)
  );

  eccdp_gated_reg #(.WIDTH(CODE_W), .BANK_WIDTH(BANK_WIDTH)) u_syndrome_code (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (syndrome_load),
    .d          (capture_code),
    .q          (syndrome_code)
  );

  eccdp_gated_reg #(.WIDTH(CHECK_W)) u_syndrome_value (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (syndrome_load),
    .d          (syndrome_next),
    .q          (syndrome)
  );

  eccdp_correct u_correct (
    .code     (syndrome_code),
    .syndrome (syndrome),
    .corrected(corrected),
    .status   (status)
  );

  eccdp_gated_reg #(.WIDTH(DATA_W), .BANK_WIDTH(BANK_WIDTH)) u_output_data (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (output_load),
    .d          (corrected[DATA_W-1:0]),
    .q          (host_rsp_data)
  );

  eccdp_gated_reg #(.WIDTH(2)) u_output_status (
    .clk        (clk),
    .test_enable(test_mode),
    .enable     (output_load),
    .d          (status),
    .q          (host_rsp_status)
  );

  assign host_rsp_valid = output_valid && port_open;

  // check bits leave the block uncorrected
  logic unused_check;
  assign unused_check = ^corrected[CODE_W-1:DATA_W];

  // read error counters, held at their maximum
  logic count_corrected, count_uncorrectable;

  assign count_corrected     = output_load && port_open && status == STATUS_CORRECTED && ~&read_corrected;
  assign count_uncorrectable = output_load && port_open && status == STATUS_UNCORRECTABLE
                               && ~&read_uncorrectable;

  eccdp_gated_reg_reset #(.WIDTH(COUNT_W)) u_read_corrected (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (reset_n),
    .enable     (count_corrected),
    .d          (read_corrected + 1'b1),
    .q          (read_corrected)
  );

  eccdp_gated_reg_reset #(.WIDTH(COUNT_W)) u_read_uncorrectable (
    .clk        (clk),
    .test_enable(test_mode),
    .reset_n    (reset_n),
    .enable     (count_uncorrectable),
    .d          (read_uncorrectable + 1'b1),
    .q          (read_uncorrectable)
  );

endmodule
