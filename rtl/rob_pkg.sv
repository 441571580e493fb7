package rob_pkg;

  // sizing
  localparam int DOMAINS_PER_SLICE = 15;
  localparam int SLICES = 4;
  localparam int LOCAL_WIDTH = 4;
  localparam int DOMAIN_WIDTH = 6;
  localparam int DOMAINS = 64;
  localparam int RING_SLOTS = 64;
  localparam int SLOT_WIDTH = 6;
  localparam int SEQ_WIDTH = 16;
  localparam int DESC_WIDTH = 64;
  localparam int RUN_WIDTH = 3;
  localparam int RUN_MAX = 7;
  localparam int RUN_WINDOW = 8;
  localparam int DESC_BANKS = 8;

  // completion and egress words
  localparam int WORD_WIDTH = 128;
  localparam int SEQ_LSB = 64;
  localparam int DOMAIN_LSB = 80;
  localparam int DROP_BIT = 86;

  // release partition
  localparam int STAGING_DEPTH = 128;
  localparam int STAGING_ADDR_WIDTH = 7;
  localparam int EGRESS_CREDITS = 16;
  localparam int CREDIT_WIDTH = 5;
  localparam int BURST_WIDTH = 5;
  localparam int PENDING_WIDTH = 8;
  localparam int COUNTER_WIDTH = 32;

  // configuration
  localparam int TIMEOUT_WIDTH = 16;
  localparam logic [15:0] TIMEOUT_MIN = 16'd64;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  localparam logic [4:0] BURST_RESET = 5'd8;

  // memory BIST
  localparam int BIST_ADDR_WIDTH = 7;
  localparam int MACROS = 36;

  // scan chains per level
  localparam int SLICE_SCAN_CHAINS = 18;
  localparam int RELEASE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + RELEASE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // register map (byte addresses)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_TIMEOUT = 16'h0004;
  localparam logic [15:0] REG_BURST = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_BIST_CTRL = 16'h0010;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0014;
  localparam logic [15:0] REG_BIST_FAIL0 = 16'h0018;
  localparam logic [15:0] REG_BIST_FAIL1 = 16'h001C;
  localparam logic [15:0] REG_BIST_CYCLES = 16'h0020;
  localparam logic [15:0] REG_COUNT_BASE0 = 16'h1000;
  localparam logic [15:0] REG_COUNT_BASE1 = 16'h1200;
  localparam logic [31:0] ID_VALUE = 32'h524F_4201;

endpackage
