// Field widths and encodings shared by the engine and its lanes
package pfs_pkg;

  // Sizes
  localparam int NUM_LANES = 4;
  localparam int LANE_W = 2;
  localparam int NUM_QUERIES = 8;
  localparam int QID_W = 3;
  localparam int NUM_SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int ROW_W = 32;
  localparam int GLOBAL_ROW_W = 16;
  localparam int LOCAL_ROW_W = 14;
  localparam int LOCAL_BEAT_W = 11;
  localparam int BEAT_W = 13;
  localparam int DIST_W = 23;
  localparam int THR_W = 24;
  localparam int DIMS = 128;
  localparam int NUM_TESTS = 4;
  localparam int STAT_SEL_W = 3;

  // Buffer depths on each lane boundary, shared by both sides of each credit loop
  localparam int LANDING_DEPTH = 8;
  localparam int ATTR_DEPTH = 8;
  localparam int GATHER_DEPTH = 4;
  localparam int CAND_DEPTH = 4;
  localparam int QUERY_REGS = 2;

  // s_vec_tuser kinds, also used on the lane distribution bus
  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_QVEC = 2'd1;
  localparam logic [1:0] KIND_RETURN = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Descriptor beat, bit positions in the 512-bit word
  localparam int DESC_QID_LSB = 0;
  localparam int DESC_ENABLE_LSB = 8;
  localparam int DESC_WINDOW_LSB = 16;
  localparam int DESC_FIRST_LSB = 32;
  localparam int DESC_LAST_LSB = 48;
  localparam int DESC_TEST_LSB = 64;
  localparam int DESC_TEST_STRIDE = 96;
  localparam int TEST_MASK_OFS = 0;
  localparam int TEST_LO_OFS = 32;
  localparam int TEST_HI_OFS = 64;

  // Lane statistics counters, selected by stat_sel
  localparam logic [2:0] STAT_ROWS = 3'd0;
  localparam logic [2:0] STAT_SURVIVORS = 3'd1;
  localparam logic [2:0] STAT_DISTANCES = 3'd2;
  localparam logic [2:0] STAT_CANDIDATES = 3'd3;
  localparam logic [2:0] STAT_STALE_RETURNS = 3'd4;

endpackage
