// ==================================================================
// kalonji_occ.sv   Kalonji-OCC top level, wiring only
// ==================================================================

module kalonji_occ
  import occ_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_frame,
  input  logic [7:0]   fill_addr,
  input  logic         fill_last,
  input  logic [255:0] fill_data,
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [63:0]  vec_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [103:0] res_data,
  input  logic         scan_en,
  // The chains are stitched after placement
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  assign scan_out = 16'b0;

  // This release is built at FILTER_COLS 4 alone. Any other value stops
  // elaboration on this missing module.
  if (FILTER_COLS != 4) begin : g_filter_cols
    occ_filter_cols_must_be_4 u_refuse ();
  end

  // ================================================================
  // Reset
  // ================================================================

  logic port_reset;
  logic core_reset;

  occ_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .core_reset (core_reset)
  );

  // ================================================================
  // Fill port and write buffers
  // ================================================================

  logic [3:0]        wr_valid;
  logic [3:0][7:0]   wr_addr;
  logic [3:0][255:0] wr_data;
  logic [3:0]        wr_take;
  logic [3:0]        wr_staged;
  logic              mark_done;
  logic              barrier_release;
  logic              write_fence;

  occ_fill_in u_fill_in (
    .clk             (clk),
    .port_reset      (port_reset),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_frame      (fill_frame),
    .fill_addr       (fill_addr),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_take         (wr_take),
    .wr_staged       (wr_staged),
    .mark_done       (mark_done),
    .barrier_release (barrier_release)
  );

  // ================================================================
  // Vector FIFO and scheduler
  // ================================================================

  logic          head_valid;
  logic [63:0]   head_data;
  logic          head_pop;
  logic          issue;
  block_packet_t issue_packet;
  logic [3:0]    phase;
  logic [13:0]   center_max;
  logic [13:0]   match_max;
  logic [13:0]   margin;
  logic          force_normal;
  logic          result_valid;
  result_t       result;
  logic [1:0]    out_count;
  logic          meta_load;

  occ_vec_fifo u_vec_fifo (
    .clk        (clk),
    .port_reset (port_reset),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  occ_sched u_sched (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .issue           (issue),
    .issue_packet    (issue_packet),
    .phase           (phase),
    .center_max      (center_max),
    .match_max       (match_max),
    .margin          (margin),
    .force_normal    (force_normal),
    .mark_done       (mark_done),
    .barrier_release (barrier_release),
    .write_fence     (write_fence),
    .meta_load       (meta_load),
    .result_valid    (result_valid),
    .out_count       (out_count)
  );

  // ================================================================
  // Patch origins
  // ================================================================

  logic [3:0]         lane_start;
  origin_t [3:0][1:0] origin;
  logic [8:0]         meta_bx;
  logic [8:0]         meta_by;
  logic               meta_range;

  occ_offset u_offset (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .issue        (issue),
    .issue_packet (issue_packet),
    .phase        (phase),
    .meta_load    (meta_load),
    .lane_start   (lane_start),
    .origin       (origin),
    .meta_bx      (meta_bx),
    .meta_by      (meta_by),
    .meta_range   (meta_range)
  );

  // ================================================================
  // Lanes, one for each frame n-1 to n+2
  // ================================================================

  logic [3:0]                                   row_valid;
  logic [3:0][10:0][7:0]                        row_pixels;
  logic [3:0][3:0]                              row_index;
  logic [3:0]                                   row_vector;
  logic [3:0]                                   row_half_x;
  logic [3:0]                                   row_half_y;
  logic [3:0][FILTER_COLS-1:0][ROW_CYCLES-1:0]  h_pass;
  logic [3:0][FILTER_COLS-1:0][14:0]            h_value;
  logic [3:0][FILTER_COLS-1:0]                  h_half_y;
  logic [3:0][3:0]                              h_row;
  logic [3:0]                                   h_vector;
  logic [3:0][ROW_CYCLES-1:0]                   sample_pass;
  logic [3:0][FILTER_COLS-1:0][7:0]             sample;
  logic [3:0][2:0]                              sample_row;
  logic [3:0]                                   sample_vector;

  occ_lane u_lane0 (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .lane_start  (lane_start[0]),
    .origin      (origin[0]),
    .wr_valid    (wr_valid[0]),
    .wr_addr     (wr_addr[0]),
    .wr_data     (wr_data[0]),
    .wr_take     (wr_take[0]),
    .wr_staged   (wr_staged[0]),
    .write_fence (write_fence),
    .row_valid   (row_valid[0]),
    .row_pixels  (row_pixels[0]),
    .row_index   (row_index[0]),
    .row_vector  (row_vector[0]),
    .row_half_x  (row_half_x[0]),
    .row_half_y  (row_half_y[0])
  );

  occ_hfilter u_hfilter0 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .row_valid  (row_valid[0]),
    .row_pixels (row_pixels[0]),
    .row_index  (row_index[0]),
    .row_vector (row_vector[0]),
    .row_half_x (row_half_x[0]),
    .row_half_y (row_half_y[0]),
    .h_pass     (h_pass[0]),
    .h_value    (h_value[0]),
    .h_half_y   (h_half_y[0]),
    .h_row      (h_row[0]),
    .h_vector   (h_vector[0])
  );

  occ_vfilter u_vfilter0 (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .h_pass        (h_pass[0]),
    .h_value       (h_value[0]),
    .h_half_y      (h_half_y[0]),
    .h_row         (h_row[0]),
    .h_vector      (h_vector[0]),
    .sample_pass   (sample_pass[0]),
    .sample        (sample[0]),
    .sample_row    (sample_row[0]),
    .sample_vector (sample_vector[0])
  );

  occ_lane u_lane1 (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .lane_start  (lane_start[1]),
    .origin      (origin[1]),
    .wr_valid    (wr_valid[1]),
    .wr_addr     (wr_addr[1]),
    .wr_data     (wr_data[1]),
    .wr_take     (wr_take[1]),
    .wr_staged   (wr_staged[1]),
    .write_fence (write_fence),
    .row_valid   (row_valid[1]),
    .row_pixels  (row_pixels[1]),
    .row_index   (row_index[1]),
    .row_vector  (row_vector[1]),
    .row_half_x  (row_half_x[1]),
    .row_half_y  (row_half_y[1])
  );

  occ_hfilter u_hfilter1 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .row_valid  (row_valid[1]),
    .row_pixels (row_pixels[1]),
    .row_index  (row_index[1]),
    .row_vector (row_vector[1]),
    .row_half_x (row_half_x[1]),
    .row_half_y (row_half_y[1]),
    .h_pass     (h_pass[1]),
    .h_value    (h_value[1]),
    .h_half_y   (h_half_y[1]),
    .h_row      (h_row[1]),
    .h_vector   (h_vector[1])
  );

  occ_vfilter u_vfilter1 (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .h_pass        (h_pass[1]),
    .h_value       (h_value[1]),
    .h_half_y      (h_half_y[1]),
    .h_row         (h_row[1]),
    .h_vector      (h_vector[1]),
    .sample_pass   (sample_pass[1]),
    .sample        (sample[1]),
    .sample_row    (sample_row[1]),
    .sample_vector (sample_vector[1])
  );

  occ_lane u_lane2 (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .lane_start  (lane_start[2]),
    .origin      (origin[2]),
    .wr_valid    (wr_valid[2]),
    .wr_addr     (wr_addr[2]),
    .wr_data     (wr_data[2]),
    .wr_take     (wr_take[2]),
    .wr_staged   (wr_staged[2]),
    .write_fence (write_fence),
    .row_valid   (row_valid[2]),
    .row_pixels  (row_pixels[2]),
    .row_index   (row_index[2]),
    .row_vector  (row_vector[2]),
    .row_half_x  (row_half_x[2]),
    .row_half_y  (row_half_y[2])
  );

  occ_hfilter u_hfilter2 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .row_valid  (row_valid[2]),
    .row_pixels (row_pixels[2]),
    .row_index  (row_index[2]),
    .row_vector (row_vector[2]),
    .row_half_x (row_half_x[2]),
    .row_half_y (row_half_y[2]),
    .h_pass     (h_pass[2]),
    .h_value    (h_value[2]),
    .h_half_y   (h_half_y[2]),
    .h_row      (h_row[2]),
    .h_vector   (h_vector[2])
  );

  occ_vfilter u_vfilter2 (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .h_pass        (h_pass[2]),
    .h_value       (h_value[2]),
    .h_half_y      (h_half_y[2]),
    .h_row         (h_row[2]),
    .h_vector      (h_vector[2]),
    .sample_pass   (sample_pass[2]),
    .sample        (sample[2]),
    .sample_row    (sample_row[2]),
    .sample_vector (sample_vector[2])
  );

  occ_lane u_lane3 (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .lane_start  (lane_start[3]),
    .origin      (origin[3]),
    .wr_valid    (wr_valid[3]),
    .wr_addr     (wr_addr[3]),
    .wr_data     (wr_data[3]),
    .wr_take     (wr_take[3]),
    .wr_staged   (wr_staged[3]),
    .write_fence (write_fence),
    .row_valid   (row_valid[3]),
    .row_pixels  (row_pixels[3]),
    .row_index   (row_index[3]),
    .row_vector  (row_vector[3]),
    .row_half_x  (row_half_x[3]),
    .row_half_y  (row_half_y[3])
  );

  occ_hfilter u_hfilter3 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .row_valid  (row_valid[3]),
    .row_pixels (row_pixels[3]),
    .row_index  (row_index[3]),
    .row_vector (row_vector[3]),
    .row_half_x (row_half_x[3]),
    .row_half_y (row_half_y[3]),
    .h_pass     (h_pass[3]),
    .h_value    (h_value[3]),
    .h_half_y   (h_half_y[3]),
    .h_row      (h_row[3]),
    .h_vector   (h_vector[3])
  );

  occ_vfilter u_vfilter3 (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .h_pass        (h_pass[3]),
    .h_value       (h_value[3]),
    .h_half_y      (h_half_y[3]),
    .h_row         (h_row[3]),
    .h_vector      (h_vector[3]),
    .sample_pass   (sample_pass[3]),
    .sample        (sample[3]),
    .sample_row    (sample_row[3]),
    .sample_vector (sample_vector[3])
  );

  // ================================================================
  // Match errors
  // ================================================================

  logic [2:0]       sums_valid;
  logic [2:0][13:0] fg_sum;
  logic [2:0][13:0] bg_sum;

  occ_sad u_sad_past (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .earlier_pass   (sample_pass[0]),
    .earlier_sample (sample[0]),
    .earlier_row    (sample_row[0]),
    .earlier_vector (sample_vector[0]),
    .later_pass     (sample_pass[1]),
    .later_sample   (sample[1]),
    .later_row      (sample_row[1]),
    .later_vector   (sample_vector[1]),
    .fg_sum         (fg_sum[0]),
    .bg_sum         (bg_sum[0]),
    .sums_valid     (sums_valid[0])
  );

  occ_sad u_sad_center (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .earlier_pass   (sample_pass[1]),
    .earlier_sample (sample[1]),
    .earlier_row    (sample_row[1]),
    .earlier_vector (sample_vector[1]),
    .later_pass     (sample_pass[2]),
    .later_sample   (sample[2]),
    .later_row      (sample_row[2]),
    .later_vector   (sample_vector[2]),
    .fg_sum         (fg_sum[1]),
    .bg_sum         (bg_sum[1]),
    .sums_valid     (sums_valid[1])
  );

  occ_sad u_sad_future (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .earlier_pass   (sample_pass[2]),
    .earlier_sample (sample[2]),
    .earlier_row    (sample_row[2]),
    .earlier_vector (sample_vector[2]),
    .later_pass     (sample_pass[3]),
    .later_sample   (sample[3]),
    .later_row      (sample_row[3]),
    .later_vector   (sample_vector[3]),
    .fg_sum         (fg_sum[2]),
    .bg_sum         (bg_sum[2]),
    .sums_valid     (sums_valid[2])
  );

  // ================================================================
  // Label and result port
  // ================================================================

  occ_classify u_classify (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .sums_valid   (sums_valid),
    .past_fg      (fg_sum[0]),
    .past_bg      (bg_sum[0]),
    .center_fg    (fg_sum[1]),
    .center_bg    (bg_sum[1]),
    .future_fg    (fg_sum[2]),
    .future_bg    (bg_sum[2]),
    .center_max   (center_max),
    .match_max    (match_max),
    .margin       (margin),
    .force_normal (force_normal),
    .meta_bx      (meta_bx),
    .meta_by      (meta_by),
    .meta_range   (meta_range),
    .result_valid (result_valid),
    .result       (result)
  );

  occ_res_out u_res_out (
    .clk          (clk),
    .port_reset   (port_reset),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result       (result),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .out_count    (out_count)
  );

endmodule
