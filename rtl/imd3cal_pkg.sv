// IMD3 calibration engine package

package imd3cal_pkg;

  // lanes per bank
`ifdef IMD3CAL_ONE_LANE
  localparam int LANES = 1;
`else
  localparam int LANES = 2;
`endif

  // engine shape
  localparam int BANKS = 6;
  localparam int CAPTURE_WORDS = 3072;
  localparam int BANK_WORDS = CAPTURE_WORDS / BANKS;
  localparam int READ_CYCLES = 1024 / LANES;
  localparam int COEFS = 17;
  localparam int LAGS = 64;

  // tap-0 delay that meets the memory-tap ring
  localparam int TAP_DELAY = (LANES == 2) ? 2 : 3;

  // ring registers on the bank 5 to bank 0 link
  localparam int RING_STAGES = 2 / LANES;

  // scan chains
  localparam int BANK_CHAINS = 8;
  localparam int TOP_CHAINS = 9;

  // widths
  localparam int SAMPLE_W = 16;
  localparam int LANE_W = 12;
  localparam int ACC_W = 36;
  localparam int SUM_W = 38;
  localparam int TAP_W = 28;

  // register offsets, in words
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_IRQ_STATUS = 10'h003;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] REG_LAG = 10'h005;
  localparam logic [9:0] REG_LAG_FLOOR = 10'h006;
  localparam logic [9:0] REG_LAG_RESULT = 10'h007;
  localparam logic [9:0] REG_STEP = 10'h008;
  localparam logic [9:0] REG_ITERATIONS = 10'h009;
  localparam logic [9:0] REG_ABANDONS = 10'h00A;
  localparam logic [9:0] REG_LAG_USED = 10'h00B;
  localparam logic [9:0] REG_THRESH1 = 10'h010;
  localparam logic [9:0] REG_COEF0 = 10'h020;

endpackage
