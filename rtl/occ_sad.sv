// ==================================================================
// occ_sad.sv   Absolute differences of two lanes, per-vector sums
// ==================================================================

module occ_sad
  import occ_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           scan_en,
  input  logic [ROW_CYCLES-1:0]          earlier_pass,
  input  logic [FILTER_COLS-1:0][7:0]    earlier_sample,
  input  logic [2:0]                     earlier_row,
  input  logic                           earlier_vector,
  input  logic [ROW_CYCLES-1:0]          later_pass,
  input  logic [FILTER_COLS-1:0][7:0]    later_sample,
  input  logic [2:0]                     later_row,
  input  logic                           later_vector,
  output logic [13:0]                    fg_sum,
  output logic [13:0]                    bg_sum,
  output logic                           sums_valid
);

  // Both lanes run one schedule, so the earlier lane's control serves both
  lanes_aligned : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    (later_pass == earlier_pass) && (later_pass == '0 || (later_row == earlier_row && later_vector == earlier_vector)));

  // ================================================================
  // Stage 1: absolute differences and their sum
  // ================================================================

  // At most 4 x 255
  localparam int SUM_BITS = 10;

  logic [FILTER_COLS-1:0][SUM_BITS-1:0] distance;
  logic [SUM_BITS-1:0]                  distance_sum;
  logic                                 first_clk;
  logic                                 first_valid;
  logic [SUM_BITS-1:0]                  first_sum;
  logic                                 first_start;
  logic                                 first_vector;
  logic                                 first_last;

  for (genvar f = 0; f < FILTER_COLS; f++) begin : g_distance
    localparam int SLOT_PASSES = (6 - f + FILTER_COLS - 1) / FILTER_COLS;

    logic [7:0] magnitude;

    assign magnitude = (earlier_sample[f] > later_sample[f]) ? earlier_sample[f] - later_sample[f] : later_sample[f] - earlier_sample[f];

    // A filter with no column in the last pass repeats a column there
    if (SLOT_PASSES < ROW_CYCLES) begin : g_masked
      assign distance[f] = (|earlier_pass[SLOT_PASSES-1:0]) ? SUM_BITS'(magnitude) : '0;
    end else begin : g_full
      assign distance[f] = SUM_BITS'(magnitude);
    end
  end

  always_comb begin
    distance_sum = '0;
    for (int f = 0; f < FILTER_COLS; f++) begin
      distance_sum = distance_sum + distance[f];
    end
  end

  occ_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (|earlier_pass),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge clk) begin
    first_valid <= ~core_reset & (|earlier_pass);
  end

  always_ff @(posedge first_clk) begin
    first_sum <= distance_sum;
    first_start <= earlier_pass[0] & (earlier_row == 3'd0);
    first_vector <= earlier_vector;
    first_last <= earlier_vector & earlier_pass[ROW_CYCLES-1] & (earlier_row == 3'd5);
  end

  // ================================================================
  // Stage 2: accumulators
  // ================================================================

  logic fg_clk;
  logic bg_clk;

  occ_clock_gate u_gate_fg (
    .clk         (clk),
    .enable      (first_valid & ~first_vector),
    .test_enable (scan_en),
    .gated_clk   (fg_clk)
  );

  occ_clock_gate u_gate_bg (
    .clk         (clk),
    .enable      (first_valid & first_vector),
    .test_enable (scan_en),
    .gated_clk   (bg_clk)
  );

  always_ff @(posedge fg_clk) begin
    fg_sum <= (first_start ? 14'd0 : fg_sum) + 14'(first_sum);
  end

  always_ff @(posedge bg_clk) begin
    bg_sum <= (first_start ? 14'd0 : bg_sum) + 14'(first_sum);
  end

  always_ff @(posedge clk) begin
    sums_valid <= ~core_reset & first_valid & first_last;
  end

endmodule
