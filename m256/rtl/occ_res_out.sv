// ==================================================================
// occ_res_out.sv   Three-entry result output buffer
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

  // res_ready feeds only the head clock gate and the valid, count and
  // pointer registers, so that its path from the pin stays a few gates long.

  logic              spare_valid;
  logic              spare_valid_next;
  logic              spares_full;
  logic              spares_full_next;
  logic              spare_in;
  logic              spare_out;
  logic              spare_write;
  logic              spare_read;
  logic              head_load;
  logic              res_valid_next;
  logic [1:0][103:0] spare_data;
  logic              head_clk;

  // Spare entries, used in turn by result number. A result is written to
  // its entry whenever the head is occupied, also when it passes straight
  // into a popped head.
  for (genvar e = 0; e < 2; e++) begin : g_spare
    logic         spare_clk;
    logic [103:0] entry;

    occ_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (result_valid & res_valid & (spare_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      entry <= result;
    end

    assign spare_data[e] = entry;
  end

  // Head, loaded when it is empty or popped
  assign head_load = (spare_valid | result_valid) & (~res_valid | res_ready);

  occ_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= spare_valid ? spare_data[spare_read] : result;
  end

  // Valid state, count and pointers. spare_valid shows one spare entry
  // or two, spares_full two. Credits keep a result from arriving while
  // both are held.
  assign spare_in         = result_valid & res_valid & (spare_valid | ~res_ready);
  assign spare_out        = spare_valid & (~res_valid | res_ready);
  assign spare_valid_next = spares_full | spare_in | (spare_valid & ~spare_out);
  assign spares_full_next = ~spare_out & (spares_full | (spare_valid & spare_in));
  assign res_valid_next   = (res_valid & ~res_ready) | spare_valid | result_valid;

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
      spares_full <= 1'b0;
      spare_write <= 1'b0;
      spare_read  <= 1'b0;
      out_count   <= '0;
    end else begin
      spare_valid <= spare_valid_next;
      spares_full <= spares_full_next;
      spare_write <= spare_write ^ result_valid;
      spare_read  <= spare_read ^ head_load;
      out_count   <= {spare_valid_next, (res_valid_next & ~spare_valid_next) | spares_full_next};
    end
  end

endmodule
