// ==================================================================
// reset_x_tb.sv   Four-state reset check of kalonji_occ
// ==================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_EDGES  = 3;
  localparam int CHECK_CYCLES = 200;
  localparam int READY_EDGE   = 2;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [1:0]   fill_frame = '0;
  logic [7:0]   fill_addr = '0;
  logic         fill_last = 1'b0;
  logic [255:0] fill_data = '0;
  logic         vec_valid = 1'b0;
  logic         vec_ready;
  logic [63:0]  vec_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [103:0] res_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kalonji_occ dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_frame (fill_frame),
    .fill_addr  (fill_addr),
    .fill_last  (fill_last),
    .fill_data  (fill_data),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("reset-x: %s", text);
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  // res_ready stays low, so that a port register without its reset
  // keeps an unknown value instead of draining to 0.
  initial begin
    #0.25;
    if (!$isunknown({fill_ready, vec_ready, res_valid}))
      fail("port registers do not start unknown, so the run proves nothing");

    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    // The scan outputs are left out: once the chains are stitched they
    // carry datapath registers, which have no reset, and they are
    // defined only in shift mode, where the scan shift check covers them.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({fill_ready, vec_ready, res_valid}))
        fail($sformatf("F+%0d: unknown output fill_ready=%b vec_ready=%b res_valid=%b",
                       cycle, fill_ready, vec_ready, res_valid));
      else begin
        if (cycle >= READY_EDGE && !(fill_ready && vec_ready))
          fail($sformatf("F+%0d: fill_ready=%b vec_ready=%b, both must be 1",
                         cycle, fill_ready, vec_ready));
        if (cycle < READY_EDGE && (fill_ready || vec_ready))
          fail($sformatf("F+%0d: fill_ready=%b vec_ready=%b, both must still be 0",
                         cycle, fill_ready, vec_ready));
        if (res_valid)
          fail($sformatf("F+%0d: res_valid is 1 with no block sent", cycle));
      end
    end

    // Each fault has already raised an error, which sets the exit status
    if (failures == 0)
      $display("check-reset-x: PASS, %0d cycles after release without an unknown output", CHECK_CYCLES);
    else
      $display("check-reset-x: FAIL, %0d faults", failures);
    $finish;
  end

endmodule
