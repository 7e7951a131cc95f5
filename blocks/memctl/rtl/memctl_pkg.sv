package memctl_pkg;

  // phy command encoding
  localparam logic [2:0] CMD_NOP = 3'd0;
  localparam logic [2:0] CMD_ACT = 3'd1;
  localparam logic [2:0] CMD_RD  = 3'd2;
  localparam logic [2:0] CMD_WR  = 3'd3;
  localparam logic [2:0] CMD_PRE = 3'd4;
  localparam logic [2:0] CMD_REF = 3'd5;

  // device timing in phy clock cycles
  localparam int T_RCD  = 4;
  localparam int T_RP   = 4;
  localparam int T_RAS  = 10;
  localparam int T_WR   = 6;
  localparam int T_RTP  = 3;
  localparam int T_RFC  = 24;
  localparam int T_REFI = 390;

  // read data returns this many phy cycles after its RD command
  localparam int READ_LATENCY = 6;

  // host and device field widths
  localparam int ADDR_W    = 28;
  localparam int ID_W      = 4;
  localparam int DATA_W    = 128;
  localparam int MASK_W    = 16;
  localparam int ROW_W     = 15;
  localparam int BANK_W    = 4;
  localparam int COL_W     = 7;
  localparam int NUM_BANKS = 16;

  // refresh is requested this many phy cycles before T_REFI runs out
  localparam int REFRESH_MARGIN = 40;

  // wait after any reset before the first command, covers T_RFC and read data in flight
  localparam int INIT_WAIT = T_RFC + READ_LATENCY + 4;

endpackage
