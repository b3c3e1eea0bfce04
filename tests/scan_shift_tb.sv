// ==================================================================
// scan_shift_tb.sv   Scan shift of all 16 chains
// ==================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS         = 16;
  localparam int ALTERNATE_BITS = 64;
  localparam int WALK_BITS      = 64;
  localparam int RANDOM_BITS    = 128;
  localparam int PATTERN_BITS   = ALTERNATE_BITS + WALK_BITS + RANDOM_BITS;
  localparam int LENGTH_LIMIT   = 8192;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         fill_ready;
  logic         vec_ready;
  logic         res_valid;
  logic [103:0] res_data;

  kalonji_occ dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .fill_valid (1'b0),
    .fill_ready (fill_ready),
    .fill_frame (2'b0),
    .fill_addr  (8'b0),
    .fill_last  (1'b0),
    .fill_data  (256'b0),
    .vec_valid  (1'b0),
    .vec_ready  (vec_ready),
    .vec_data   (64'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift mode clock, 10 ns
  always #5 clk = ~clk;

  // ================================================================
  // Patterns
  // ================================================================

  // Each chain gets its own pattern, so that swapped or crossed chains
  // cannot pass: an alternating run, a single 1 at a place that differs
  // from chain to chain, and a pseudo-random run seeded by the chain.
  logic pattern [CHAINS][PATTERN_BITS];

  function automatic void build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1d35);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < ALTERNATE_BITS)
          pattern[chain][bit_index] = 1'((bit_index + chain) % 2);
        else if (bit_index < ALTERNATE_BITS + WALK_BITS)
          pattern[chain][bit_index] = (bit_index - ALTERNATE_BITS == 3 * chain + 8);
        else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  endfunction

  // ================================================================
  // Shift
  // ================================================================

  int max_length;
  logic seen [CHAINS][];

  initial begin
    if (!$value$plusargs("max_length=%d", max_length) || max_length < 1 || max_length > LENGTH_LIMIT)
      $fatal(1, "scan-shift: +max_length=N (1 to %0d) is required", LENGTH_LIMIT);
    build_patterns();
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain] = new[max_length + PATTERN_BITS];

    // scan_out is sampled before each new bit goes in, so a bit shifted
    // in at cycle t leaves a chain of L flops at sample t + L.
    for (int cycle = 0; cycle < max_length + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    measure();
    $finish;
  end

  // ================================================================
  // Chain lengths
  // ================================================================

  function automatic bit pattern_at(int chain, int length, logic inverted);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
      if (seen[chain][bit_index + length] !== (pattern[chain][bit_index] ^ inverted))
        return 0;
    return 1;
  endfunction

  function automatic void measure();
    int broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int hits = 0;
      int length = 0;
      logic inverted = 0;
      for (int candidate = 1; candidate <= max_length; candidate++)
        for (int polarity = 0; polarity < 2; polarity++)
          if (pattern_at(chain, candidate, 1'(polarity))) begin
            hits++;
            length = candidate;
            inverted = 1'(polarity);
          end
      if (hits == 1)
        $display("scan chain %0d length %0d inverted %0d", chain, length, inverted);
      else begin
        broken++;
        $display("scan chain %0d broken", chain);
        $error("scan-shift: chain %0d pattern %s at scan_out[%0d] within %0d cycles",
               chain, hits ? "found more than once" : "not found", chain, max_length);
      end
    end
    $display("scan-shift: %0d of %0d chains measured", CHAINS - broken, CHAINS);
  endfunction

endmodule
