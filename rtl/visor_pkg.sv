// Visor-FSI shared constants

package visor_pkg;

  // search sizing
  localparam int LAGS = 7;
  localparam int GROUPS = (64 + LAGS - 1) / LAGS;

  // frame format, in symbols and bus words
  localparam int FRAME_SYMBOLS = 2048;
  localparam int TRAIN_SYMBOLS = 64;
  localparam int FRAME_WORDS = 512;
  localparam int TRAIN_WORDS = 16;
  localparam int PAYLOAD_WORDS = 496;

  // lookahead reader runs this many sample words behind the writer (odd)
  localparam int READ_DISTANCE = 63;

  // widths
  localparam int ACC_BITS = 16;
  localparam int METRIC_BITS = 16;
  localparam int PHASE_BITS = 11;
  localparam int COUNT_BITS = 9;
  localparam int ID_BITS = 4;
  localparam int GROUP_BITS = 4;

  // configuration register addresses
  localparam logic [7:0] CFG_THRESH = 8'h01;
  localparam logic [7:0] CFG_MISS_LIMIT = 8'h02;
  localparam logic [7:0] CFG_LANE_EN = 8'h03;
  localparam logic [7:0] CFG_ID_MASK = 8'h04;

  // configuration reset values
  localparam logic [15:0] THRESH_RESET = 16'd10368;
  localparam logic [3:0] MISS_LIMIT_RESET = 4'd3;
  localparam logic [3:0] LANE_EN_RESET = 4'hf;
  localparam logic [15:0] ID_MASK_RESET = 16'hffff;

  // configuration packet header
  localparam logic [15:0] CFG_SYNC = 16'h5a3c;
  localparam int CFG_MAX_WRITES = 4;

endpackage
