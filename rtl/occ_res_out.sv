// ==================================================================
// occ_res_out.sv   Two-entry result output buffer
// ==================================================================

module occ_res_out
  import occ_pkg::*;
(
  input  logic         clk,
  input  logic         port_reset,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         result_valid,
  input  result_t      result,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [103:0] res_data,
  output logic [1:0]   out_count
);

  // res_ready feeds only the head clock gate and the valid and count registers,
  // so that its path from the pin stays a few gates long.

  logic         spare_valid;
  logic         spare_valid_next;
  logic         res_valid_next;
  logic [103:0] spare_data;
  logic         head_clk;
  logic         spare_clk;

  // Second entry
  occ_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (result_valid & res_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= result;
  end

  // Head, loaded when it is empty or popped
  occ_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((spare_valid | result_valid) & (~res_valid | res_ready)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= spare_valid ? spare_data : result;
  end

  // Valid state and count
  assign res_valid_next   = (res_valid & ~res_ready) | spare_valid | result_valid;
  assign spare_valid_next = (spare_valid | (result_valid & res_valid)) & ~res_ready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= res_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      spare_valid <= 1'b0;
      out_count   <= '0;
    end else begin
      spare_valid <= spare_valid_next;
      out_count   <= {res_valid_next & spare_valid_next, res_valid_next ^ spare_valid_next};
    end
  end

endmodule
