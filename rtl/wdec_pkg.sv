// WDEC shared constants

package wdec_pkg;

  // beat and word sizes
  localparam int BEAT_BITS = 512;
  localparam int WORD_BITS = 512;
  localparam int ROW_BITS = 16;
  localparam int TID_BITS = 3;

  // lane count, six or eight; six from the first synthesis (runs/sizing-1.rst)
  localparam int NUM_LANES = 6;

  // chunk header fields
  localparam logic [7:0] HEADER_TAG = 8'hC5;
  localparam int TAG_LSB = 0;
  localparam int MODE_LSB = 8;
  localparam int TABLE_LSB = 10;
  localparam int LENGTH_LSB = 14;
  localparam int LENGTH_BITS = 14;
  localparam int BASE_LSB = 28;
  localparam logic [1:0] MODE_HUFFMAN = 2'd0;
  localparam logic [1:0] MODE_RAW = 2'd1;
  localparam int MIN_HUFFMAN_LENGTH = 1024;
  localparam int MAX_LENGTH = 8192;
  localparam int RAW_BEATS = 16;

  // code table fields
  localparam int LIMIT_LSB = 0;
  localparam int LIMIT_BITS = 9;
  localparam int OFFSET_LSB = 72;
  localparam int SYMBOL_LSB = 136;
  localparam int ESC_SYMBOL_LSB = 392;
  localparam int ESC_ENABLE_BIT = 397;
  localparam int TABLE_USED_BITS = 398;
  localparam int TABLE_INDEX_LSB = 508;

  // broadcast beat kinds
  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_RAW = 3'd1;
  localparam logic [2:0] KIND_EXP = 3'd2;
  localparam logic [2:0] KIND_TABLE = 3'd3;
  localparam logic [2:0] KIND_ABORT = 3'd4;

  // lane resources
  localparam int LANE_BEAT_BUFFERS = 4;
  localparam int LANE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 5;

  // sticky error bits
  localparam int ERR_BAD_TAG = 0;
  localparam int ERR_BAD_MODE = 1;
  localparam int ERR_BAD_TABLE = 2;
  localparam int ERR_BAD_LENGTH = 3;
  localparam int ERR_EARLY_TLAST = 4;
  localparam int ERR_LATE_TLAST = 5;
  localparam int ERR_LENGTH_MISMATCH = 6;
  localparam int ERROR_BITS = 7;

endpackage
