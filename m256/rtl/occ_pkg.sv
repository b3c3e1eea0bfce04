// ==================================================================
// occ_pkg.sv   Sizing parameter, packet and result formats
// ==================================================================

package occ_pkg;

  // Sizing
  parameter int FILTER_COLS = 4;
  localparam int ROW_CYCLES = (6 + FILTER_COLS - 1) / FILTER_COLS;
  localparam int BLOCK_CYCLES = (ROW_CYCLES == 2) ? 64 : 128;
  localparam int LATENCY = 11 + ROW_CYCLES;
  localparam int LANES = 4;
  localparam int PATCH_ROWS = 11;
  localparam int BLOCK_READS = 2 * PATCH_ROWS;

  // Lane start to first slot, and issue to lane start
  localparam int START_TO_READ = 2;
  localparam int OFFSET_STAGES = 4;

  // Slots of three cycles, two for the last row of each vector. Slot 10
  // is one cycle short and the final read is the second cycle of slot 21,
  // so the final read falls 69 cycles after issue.
  localparam int SLOT_CYCLES = 3;
  localparam int ISSUE_TO_LAST_READ = OFFSET_STAGES + START_TO_READ + (BLOCK_READS - 1) * SLOT_CYCLES;

  // A row that starts at byte 22 or later of a word ends in the next word
  localparam logic [4:0] STRADDLE_FROM = 5'd22;

  // Vector packet types
  localparam logic [1:0] PKT_BLOCK = 2'b00;
  localparam logic [1:0] PKT_CONFIG = 2'b01;
  localparam logic [1:0] PKT_BARRIER = 2'b10;

  // Configuration registers
  localparam logic [5:0] REG_PHASE = 6'd0;
  localparam logic [5:0] REG_CENTER_MAX = 6'd1;
  localparam logic [5:0] REG_MATCH_MAX = 6'd2;
  localparam logic [5:0] REG_MARGIN = 6'd3;
  localparam logic [5:0] REG_FORCE_NORMAL = 6'd4;
  localparam logic [3:0] PHASE_RESET = 4'd8;
  localparam logic [13:0] CENTER_MAX_RESET = 14'd360;
  localparam logic [13:0] MATCH_MAX_RESET = 14'd720;
  localparam logic [13:0] MARGIN_RESET = 14'd360;

  // Labels
  localparam logic [1:0] LABEL_NORMAL = 2'b00;
  localparam logic [1:0] LABEL_COVERED = 2'b01;
  localparam logic [1:0] LABEL_UNCOVERED = 2'b10;
  localparam logic [1:0] LABEL_RANGE = 2'b11;

  // Block packet fields
  typedef struct packed {
    logic [1:0] kind;
    logic [8:0] bx;
    logic [8:0] by;
    logic signed [10:0] fg_x;
    logic signed [10:0] fg_y;
    logic signed [10:0] bg_x;
    logic signed [10:0] bg_y;
  } block_packet_t;

  // Result word
  typedef struct packed {
    logic [13:0] f_bg;
    logic [13:0] c_bg;
    logic [13:0] p_bg;
    logic [13:0] f_fg;
    logic [13:0] c_fg;
    logic [13:0] p_fg;
    logic [8:0] by;
    logic [8:0] bx;
    logic [1:0] label;
  } result_t;

  // Placement of one vector in one frame
  typedef struct packed {
    logic [6:0] x;
    logic [5:0] y;
    logic half_x;
    logic half_y;
  } origin_t;

endpackage
