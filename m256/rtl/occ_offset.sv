// ==================================================================
// occ_offset.sv   Vector scaling, patch origins and range check
// ==================================================================

module occ_offset
  import occ_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               issue,
  input  block_packet_t      issue_packet,
  input  logic [3:0]         phase,
  input  logic               meta_load,
  output logic [3:0]         lane_start,
  output origin_t [3:0][1:0] origin,
  output logic [8:0]         meta_bx,
  output logic [8:0]         meta_by,
  output logic               meta_range
);

  // Components in the order fg_x, fg_y, bg_x, bg_y
  localparam int COMPONENTS = 4;

  localparam int SPAN_X_MAX = 117;
  localparam int SPAN_Y_MAX = 53;

  // Half-sample displacement d in frame n+k, with k = frame - 1. Rounding half
  // away from zero adds 16 to p when p >= 0 and 15 below, then shifts by 5.
  function automatic logic signed [10:0] displacement(
    input logic signed [10:0] motion,
    input logic signed [14:0] phase_product,
    input int                 frame
  );
    logic signed [16:0] scaled;
    logic signed [16:0] rounded;
    scaled  = 17'(motion) * 17'(16 * (frame - 1)) - 17'(phase_product);
    rounded = scaled + 17'sd15 + {16'd0, ~scaled[16]};
    return 11'(rounded >>> 5);
  endfunction

  // issue_packet and phase hold until the next issue, so the stages read them directly
  logic signed [10:0] motion [COMPONENTS];

  assign motion[0] = issue_packet.fg_x;
  assign motion[1] = issue_packet.fg_y;
  assign motion[2] = issue_packet.bg_x;
  assign motion[3] = issue_packet.bg_y;

  // Only block packets are issued
  assert property (@(posedge clk) disable iff (core_reset) issue |-> issue_packet.kind == PKT_BLOCK);

  // ------------------------------------------------------------------
  // Stage valid and lane start
  // ------------------------------------------------------------------

  logic [3:1] stage_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      lane_start  <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], issue};
      lane_start  <= {LANES{stage_valid[3]}};
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: PHASE times each component
  // ------------------------------------------------------------------

  logic               stage1_clk;
  logic signed [14:0] phase_product [COMPONENTS];

  occ_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int c = 0; c < COMPONENTS; c++) begin
      phase_product[c] <= 15'(motion[c]) * 15'($signed({1'b0, phase}));
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: displacement in every frame
  // ------------------------------------------------------------------

  logic              stage2_clk;
  logic signed [9:0] whole [LANES][COMPONENTS];
  logic              half  [LANES][COMPONENTS];

  occ_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int f = 0; f < LANES; f++) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        {whole[f][c], half[f][c]} <= displacement(motion[c], phase_product[c], f);
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: window positions and vector distances
  // ------------------------------------------------------------------

  logic               stage3_clk;
  origin_t            placed [LANES][2];
  logic signed [10:0] delta_x [LANES];
  logic signed [10:0] delta_y [LANES];
  logic [6:0]         block_x;
  logic [5:0]         block_y;

  // Block corner less one pixel, modulo the window
  assign block_x = {issue_packet.bx[3:0], 3'b000} - 7'd1;
  assign block_y = {issue_packet.by[2:0], 3'b000} - 6'd1;

  occ_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int f = 0; f < LANES; f++) begin
      for (int v = 0; v < 2; v++) begin
        placed[f][v].x      <= block_x + whole[f][2*v][6:0];
        placed[f][v].y      <= block_y + whole[f][2*v+1][5:0];
        placed[f][v].half_x <= half[f][2*v];
        placed[f][v].half_y <= half[f][2*v+1];
      end
      delta_x[f] <= 11'(whole[f][0]) - 11'(whole[f][2]);
      delta_y[f] <= 11'(whole[f][1]) - 11'(whole[f][3]);
    end
  end

  // ------------------------------------------------------------------
  // Stage 4: range check and lane outputs
  // ------------------------------------------------------------------

  logic [LANES-1:0] out_of_range;

  // delta_x is fg less bg, so the smaller origin is bg unless it is negative
  always_comb begin
    for (int f = 0; f < LANES; f++) begin
      logic [10:0] width;
      logic [10:0] height;
      logic [4:0]  offset;
      width  = delta_x[f][10] ? 11'(-delta_x[f]) : delta_x[f];
      height = delta_y[f][10] ? 11'(-delta_y[f]) : delta_y[f];
      offset = delta_x[f][10] ? placed[f][0].x[4:0] : placed[f][1].x[4:0];
      out_of_range[f] = ({1'b0, width} + 12'(offset) > 12'(SPAN_X_MAX))
                      | (height > 11'(SPAN_Y_MAX));
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic    lane_clk;
    origin_t lane_origin [2];

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[3]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_origin <= placed[l];
    end

    assign origin[l][0] = lane_origin[0];
    assign origin[l][1] = lane_origin[1];
  end

  logic meta_clk;

  // Block position and range flag, taken late enough to hold until the
  // block's result is built
  occ_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (meta_load),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_bx    <= issue_packet.bx;
    meta_by    <= issue_packet.by;
    meta_range <= |out_of_range;
  end

endmodule
