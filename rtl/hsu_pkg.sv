// Sizes, table map and defaults shared by every unit.
`ifndef HSU_LANES
`define HSU_LANES 6
`endif

package hsu_pkg;

  // LANE COUNT
  localparam int LANES = `HSU_LANES;  // built: 6 and 8

  // HISTOGRAM GEOMETRY
  localparam int ROWS = 36;
  localparam int PHI_BINS = 96;
  localparam int BIN_BITS = 16;
  localparam int WORD_BINS = 8;
  localparam int WORD_BITS = WORD_BINS * BIN_BITS;
  localparam int ROW_WORDS = PHI_BINS / WORD_BINS;
  localparam int EVENT_WORDS = ROWS * ROW_WORDS;
  localparam int LANE_CYCLES = PHI_BINS / LANES;  // beats per row

  // KERNEL
  localparam int MAX_WIDTH = 6;
  localparam int WIDTHS = MAX_WIDTH + 1;
  localparam int NORM_BITS = 12;
  localparam int SUM_BITS = 24;
  localparam int TAPS = 2 * MAX_WIDTH + 1;

  // LINE BUFFERS
  localparam int LINE_BITS = 256;
  localparam int LINE_BINS = LINE_BITS / BIN_BITS;

  // SEED PORT
  localparam int ROW_BITS = 6;
  localparam int PHI_BITS = 7;
  localparam int SEED_BITS = ROW_BITS + PHI_BITS + BIN_BITS;
  localparam int SEED_SLOTS = 2;
  localparam int SEED_QUEUE = 12;

  // TABLE DEFAULTS
  localparam logic [2:0] WIDTH_RESET = 3'd2;
  localparam logic [BIN_BITS-1:0] THRESHOLD_RESET = 16'd256;

  // register map, word addresses on reg_addr
  localparam logic [15:0] ADDR_WIDTH = 16'h0000;       // 36 entries
  localparam logic [15:0] ADDR_NORM = 16'h0040;        // 7 entries
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0080;   // 36 entries
  localparam logic [15:0] ADDR_EVENTS = 16'h0100;
  localparam logic [15:0] ADDR_DROPPED = 16'h0101;
  localparam logic [15:0] ADDR_STRAY = 16'h0102;
  localparam logic [15:0] ADDR_SEEDS_LOST = 16'h0103;
  localparam logic [15:0] ADDR_CONFIG = 16'h0104;

  // unity gain for each width: round(2^17 / sum of weights)
  function automatic logic [NORM_BITS-1:0] norm_reset(input int width);
    case (width)
      0: return 12'd2048;
      1: return 12'd1024;
      2: return 12'd819;
      3: return 12'd745;
      4: return 12'd712;
      5: return 12'd697;
      default: return 12'd690;
    endcase
  endfunction

endpackage
