// ==================================================================
// occ_hfilter.sv   Horizontal six-tap filters of one lane
// ==================================================================

module occ_hfilter
  import occ_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         core_reset,
  input  logic                                         scan_en,
  input  logic                                         row_valid,
  input  logic [10:0][7:0]                             row_pixels,
  input  logic [3:0]                                   row_index,
  input  logic                                         row_vector,
  input  logic                                         row_half_x,
  input  logic                                         row_half_y,
  output logic [FILTER_COLS-1:0][ROW_CYCLES-1:0]       h_pass,
  output logic [FILTER_COLS-1:0][14:0]                 h_value,
  output logic [FILTER_COLS-1:0]                       h_half_y,
  output logic [3:0]                                   h_row,
  output logic                                         h_vector
);

  // ================================================================
  // Pass tracking
  // ================================================================

  // Pass p of a row runs p cycles after row_valid, one-hot from here on
  logic [ROW_CYCLES-2:0] later_pass;
  logic [ROW_CYCLES-1:0] input_pass;

  always_ff @(posedge clk) begin
    later_pass <= core_reset ? '0 : (ROW_CYCLES - 1)'({later_pass, row_valid});
  end

  assign input_pass = {later_pass, row_valid};

  // ================================================================
  // Stage 1: pair sums
  // ================================================================

  logic                                  first_clk;
  logic [ROW_CYCLES-1:0]                 first_pass;
  logic [FILTER_COLS-1:0][12:0]          first_outer;
  logic [FILTER_COLS-1:0][11:0]          first_inner;
  logic [3:0]                            first_row;
  logic                                  first_vector;
  logic                                  first_half_y;

  occ_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (|input_pass),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge clk) begin
    first_pass <= core_reset ? '0 : input_pass;
  end

  always_ff @(posedge first_clk) begin
    first_row <= row_index;
    first_vector <= row_vector;
    first_half_y <= row_half_y;
  end

  for (genvar f = 0; f < FILTER_COLS; f++) begin : g_first
    // Passes in which this filter has a column of the 6x6 area
    localparam int SLOT_PASSES = (6 - f + FILTER_COLS - 1) / FILTER_COLS;

    logic [5:0][7:0] window;
    logic [8:0]      outer;
    logic [8:0]      inner;
    logic [8:0]      middle;

    if (SLOT_PASSES > 1) begin : g_select
      // Window select, one copy for each filter
      logic [SLOT_PASSES-2:0] select;

      always_ff @(posedge clk) begin
        select <= core_reset ? '0 : (SLOT_PASSES - 1)'({select, row_valid});
      end

      always_comb begin
        window = row_pixels[f +: 6];
        for (int p = 1; p < SLOT_PASSES; p++) begin
          if (select[p - 1]) begin
            window = row_pixels[p * FILTER_COLS + f +: 6];
          end
        end
      end
    end else begin : g_fixed
      assign window = row_pixels[f +: 6];
    end

    assign outer = 9'(window[0]) + 9'(window[5]);
    assign inner = 9'(window[1]) + 9'(window[4]);
    assign middle = 9'(window[2]) + 9'(window[3]);

    // H = outer + 5 (4 middle - inner) at half x, 32 p[c+2] at integer x
    always_ff @(posedge first_clk) begin
      first_outer[f] <= row_half_x ? 13'(outer) : {window[2], 5'd0};
      first_inner[f] <= row_half_x ? {1'b0, middle, 2'd0} - 12'(inner) : 12'd0;
    end
  end

  // ================================================================
  // Stage 2: six-tap sums
  // ================================================================

  logic second_clk;

  occ_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (|first_pass),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    h_row <= first_row;
    h_vector <= first_vector;
  end

  for (genvar f = 0; f < FILTER_COLS; f++) begin : g_second
    logic [14:0] spread;

    assign spread = 15'(signed'(first_inner[f]));

    // Pass and rounding flag, one copy for each filter
    always_ff @(posedge clk) begin
      h_pass[f] <= core_reset ? '0 : first_pass;
    end

    always_ff @(posedge second_clk) begin
      h_value[f] <= 15'(first_outer[f]) + {spread[12:0], 2'd0} + spread;
      h_half_y[f] <= first_half_y;
    end
  end

endmodule
