// ==================================================================
// occ_vfilter.sv   Row buffer, vertical filters, rounding and clipping
// ==================================================================

module occ_vfilter
  import occ_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_reset,
  input  logic                                   scan_en,
  input  logic [FILTER_COLS-1:0][ROW_CYCLES-1:0] h_pass,
  input  logic [FILTER_COLS-1:0][14:0]           h_value,
  input  logic [FILTER_COLS-1:0]                 h_half_y,
  input  logic [3:0]                             h_row,
  input  logic                                   h_vector,
  output logic [ROW_CYCLES-1:0]                  sample_pass,
  output logic [FILTER_COLS-1:0][7:0]            sample,
  output logic [2:0]                             sample_row,
  output logic                                   sample_vector
);

  // ================================================================
  // Row buffer
  // ================================================================

  // Five earlier H rows of each column, index 4 the newest
  logic [5:0][4:0][14:0] column_rows;

  for (genvar p = 0; p < ROW_CYCLES; p++) begin : g_buffer
    logic buffer_clk;

    occ_clock_gate u_gate_buffer (
      .clk         (clk),
      .enable      (h_pass[0][p]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    for (genvar f = 0; f < FILTER_COLS; f++) begin : g_column
      if (p * FILTER_COLS + f < 6) begin : g_used
        logic [4:0][14:0] rows;

        always_ff @(posedge buffer_clk) begin
          rows <= {h_value[f], rows[4:1]};
        end

        assign column_rows[p * FILTER_COLS + f] = rows;
      end
    end
  end

  // ================================================================
  // Stage 1: pair sums
  // ================================================================

  // Output row r of a vector is formed when its H row r + 5 arrives
  logic                                first_clk;
  logic                                producing;
  logic [ROW_CYCLES-1:0]               first_pass;
  logic [FILTER_COLS-1:0][19:0]        first_outer;
  logic [FILTER_COLS-1:0][15:0]        first_middle;
  logic [FILTER_COLS-1:0][15:0]        first_inner;
  logic [2:0]                          first_row;
  logic                                first_vector;

  assign producing = (h_row >= 4'd5);

  occ_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (producing & (|h_pass[0])),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge clk) begin
    first_pass <= (core_reset | ~producing) ? '0 : h_pass[0];
  end

  always_ff @(posedge first_clk) begin
    first_row <= 3'(h_row - 4'd5);
    first_vector <= h_vector;
  end

  for (genvar f = 0; f < FILTER_COLS; f++) begin : g_first
    localparam int SLOT_PASSES = (6 - f + FILTER_COLS - 1) / FILTER_COLS;

    logic [4:0][14:0] earlier;
    logic [5:0][14:0] taps;
    logic [15:0]      outer;
    logic [15:0]      inner;
    logic [15:0]      middle;

    always_comb begin
      earlier = column_rows[f];
      for (int p = 1; p < SLOT_PASSES; p++) begin
        if (h_pass[f][p]) begin
          earlier = column_rows[p * FILTER_COLS + f];
        end
      end
    end

    assign taps = {h_value[f], earlier};
    assign outer = 16'(signed'(taps[0])) + 16'(signed'(taps[5]));
    assign inner = 16'(signed'(taps[1])) + 16'(signed'(taps[4]));
    assign middle = 16'(signed'(taps[2])) + 16'(signed'(taps[3]));

    // t = outer + 20 middle - 5 inner at half y, 32 H[r+2] at integer y
    always_ff @(posedge first_clk) begin
      first_outer[f] <= h_half_y[f] ? 20'(signed'(outer)) : {taps[2], 5'd0};
      first_middle[f] <= h_half_y[f] ? middle : 16'd0;
      first_inner[f] <= h_half_y[f] ? inner : 16'd0;
    end
  end

  // ================================================================
  // Stage 2: six-tap sums with the rounding constant
  // ================================================================

  logic                         second_clk;
  logic [ROW_CYCLES-1:0]        second_pass;
  logic [FILTER_COLS-1:0][19:0] second_sum;
  logic [2:0]                   second_row;
  logic                         second_vector;

  occ_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (|first_pass),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge clk) begin
    second_pass <= core_reset ? '0 : first_pass;
  end

  always_ff @(posedge second_clk) begin
    second_row <= first_row;
    second_vector <= first_vector;
  end

  for (genvar f = 0; f < FILTER_COLS; f++) begin : g_second
    logic [19:0] middle;
    logic [19:0] inner;

    assign middle = 20'(signed'(first_middle[f]));
    assign inner = 20'(signed'(first_inner[f]));

    always_ff @(posedge second_clk) begin
      second_sum[f] <= first_outer[f] + (middle <<< 4) + (middle <<< 2) - (inner <<< 2) - inner + 20'd512;
    end
  end

  // ================================================================
  // Stage 3: shift by 10 and clip to 0..255
  // ================================================================

  logic third_clk;

  occ_clock_gate u_gate_third (
    .clk         (clk),
    .enable      (|second_pass),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge clk) begin
    sample_pass <= core_reset ? '0 : second_pass;
  end

  always_ff @(posedge third_clk) begin
    sample_row <= second_row;
    sample_vector <= second_vector;
  end

  for (genvar f = 0; f < FILTER_COLS; f++) begin : g_third
    always_ff @(posedge third_clk) begin
      if (second_sum[f][19]) begin
        sample[f] <= 8'd0;
      end else if (second_sum[f][18]) begin
        sample[f] <= 8'd255;
      end else begin
        sample[f] <= second_sum[f][17:10];
      end
    end
  end

endmodule
