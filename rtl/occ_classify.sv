// ==================================================================
// occ_classify.sv   Match error comparisons, label and result word
// ==================================================================

module occ_classify
  import occ_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [2:0]  sums_valid,
  input  logic [13:0] past_fg,
  input  logic [13:0] past_bg,
  input  logic [13:0] center_fg,
  input  logic [13:0] center_bg,
  input  logic [13:0] future_fg,
  input  logic [13:0] future_bg,
  input  logic [13:0] center_max,
  input  logic [13:0] match_max,
  input  logic [13:0] margin,
  input  logic [8:0]  meta_bx,
  input  logic [8:0]  meta_by,
  input  logic        meta_range,
  output logic        result_valid,
  output result_t     result
);

  // ================================================================
  // Stage 1: comparisons
  // ================================================================

  // Differences in 15 signed bits, so that no 14-bit sum wraps
  logic        start;
  logic [14:0] future_lead;
  logic [14:0] past_lead;
  logic        compare_clk;
  logic        compare_valid;
  logic        center_match;
  logic        covered_match;
  logic        uncovered_match;

  assign start = &sums_valid;
  assign future_lead = {1'b0, future_bg} - {1'b0, past_bg};
  assign past_lead = {1'b0, past_bg} - {1'b0, future_bg};

  occ_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge clk) begin
    compare_valid <= ~core_reset & start;
  end

  always_ff @(posedge compare_clk) begin
    center_match <= (center_fg <= center_max) | (center_bg <= center_max);
    covered_match <= (past_bg <= match_max) & (signed'(future_lead) >= signed'({1'b0, margin}));
    uncovered_match <= (future_bg <= match_max) & (signed'(past_lead) >= signed'({1'b0, margin}));
  end

  // ================================================================
  // Stage 2: label
  // ================================================================

  logic       label_clk;
  logic [1:0] label;

  occ_clock_gate u_gate_label (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (label_clk)
  );

  always_ff @(posedge clk) begin
    result_valid <= ~core_reset & compare_valid;
  end

  always_ff @(posedge label_clk) begin
    if (meta_range) begin
      label <= LABEL_RANGE;
    end else if (center_match) begin
      label <= LABEL_NORMAL;
    end else if (covered_match) begin
      label <= LABEL_COVERED;
    end else if (uncovered_match) begin
      label <= LABEL_UNCOVERED;
    end else begin
      label <= LABEL_NORMAL;
    end
  end

  // The sums and block position hold until the next block, well after
  // the output buffer has taken the result.
  assign result = '{
    f_bg:  future_bg,
    c_bg:  center_bg,
    p_bg:  past_bg,
    f_fg:  future_fg,
    c_fg:  center_fg,
    p_fg:  past_fg,
    by:    meta_by,
    bx:    meta_bx,
    label: label
  };

endmodule
