package olc_pkg;

  // Span and strip geometry
  localparam int SPAN_PX = 6;
  localparam int SPAN_COUNT_W = $clog2(SPAN_PX + 1);
  localparam int WORD_PX = 8;
  localparam int MAX_WIDTH_WORDS = 192;
  localparam int COL_PX = 64;
  localparam int COLS = 24;
  localparam int SPANS_PER_COL = (COL_PX + SPAN_PX - 1) / SPAN_PX;
  localparam int LAST_SPAN_PX = COL_PX - (SPANS_PER_COL - 1) * SPAN_PX;
  localparam int WORDS_PER_SLOT = 2 * MAX_WIDTH_WORDS;

  // Primitive limits
  localparam int MAX_PRIMS = 256;
  localparam int MAX_ACTIVE = 64;

  // Projection
  localparam int W_MIN = 256;
  localparam int EDGE_SPAN_MAX = 32768;
  localparam int C_LIMIT = (1 << 30) - 1;

  // Packet types
  localparam logic [3:0] PKT_CONFIG = 4'd1;
  localparam logic [3:0] PKT_FRAME = 4'd2;

  // Defaults after reset
  localparam logic [7:0] DEFAULT_WIDTH_WORDS = 8'd192;
  localparam logic signed [15:0] POSE_COS_ONE = 16'sd16384;

  // Sample positions in 1/16 px from the pixel centre
  localparam logic signed [4:0] SAMPLE_X [8] = '{5'sd1, -5'sd1, 5'sd5, -5'sd3, -5'sd5, -5'sd7, 5'sd3, 5'sd7};
  localparam logic signed [4:0] SAMPLE_Y [8] = '{-5'sd3, 5'sd3, 5'sd1, -5'sd5, 5'sd5, -5'sd1, 5'sd7, -5'sd7};

endpackage
