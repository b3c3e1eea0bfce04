// ==================================================================
// reset_start_tb.sv   Minimum reset from a random start state
// ==================================================================

`timescale 1ns/1ps

module reset_start_tb;

  localparam int RESET_EDGES  = 3;
  localparam int OPEN_EDGES   = 3;
  localparam int MAX_LEAD     = 3;
  localparam int TAIL_CYCLES  = 200;
  localparam int CYCLE_LIMIT  = 8000;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n;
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
  logic         res_ready = 1'b1;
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

  // Rising edge k at k - 0.5 ns
  always #0.5 clk = ~clk;

  int edge_count = 0;

  always @(posedge clk)
    edge_count++;

  // ================================================================
  // Reporting
  // ================================================================

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("reset-start: %s", text);
  endfunction

  function automatic void finish_run(string summary);
    if (failures == 0)
      $display("reset-start: PASS, %s", summary);
    else
      $display("reset-start: FAIL, %0d faults, %s", failures, summary);
    $finish;
  endfunction

  // ================================================================
  // Case file
  // ================================================================

  typedef struct packed {
    logic [1:0]   frame;
    logic [7:0]   addr;
    logic         last;
    logic [255:0] data;
  } beat_t;

  beat_t        beats[$];
  logic [63:0]  packets[$];
  logic [103:0] results[$];

  // Keeps the packets up to the block that gives the last wanted result
  function automatic bit load_case(string name, int blocks);
    string        path;
    string        line;
    bit           good;
    int           file;
    int           number;
    int           count;
    int           frame;
    int           last;
    logic [255:0] value;
    logic [7:0]   address;
    beat_t        beat;

    path = {"tests/cases/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end

    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if (line.len() < 2 || line.getc(0) == "#")
        continue;

      case (line.getc(0))
        "F":     good = ($sscanf(line, "F %h %h %d %h", frame, address, last, value) == 4);
        "V":     good = ($sscanf(line, "V %h", value) == 1);
        "R":     good = ($sscanf(line, "R %h", value) == 1);
        default: good = 0;
      endcase
      if (!good) begin
        fail($sformatf("%s line %0d cannot be read", path, number));
        $fclose(file);
        return 0;
      end

      case (line.getc(0))
        "F": begin
          beat.frame = frame[1:0];
          beat.addr  = address;
          beat.last  = last[0];
          beat.data  = value;
          beats.push_back(beat);
        end
        "V":     packets.push_back(value[63:0]);
        default: results.push_back(value[103:0]);
      endcase
    end
    $fclose(file);

    count = 0;
    number = 0;
    while (number < packets.size() && count < blocks) begin
      if (packets[number][63:62] == 2'b00)
        count++;
      number++;
    end
    if (count < blocks || results.size() < blocks || beats.size() == 0) begin
      fail($sformatf("%s holds %0d blocks and %0d results, %0d are wanted",
                     path, count, results.size(), blocks));
      return 0;
    end
    packets = packets[0:number - 1];
    results = results[0:blocks - 1];
    return 1;
  endfunction

  // ================================================================
  // Reset
  // ================================================================

  int     seed;
  int     lead;
  int     reset_edge;
  int     release_edge;

  // Moves rst_n between two rising edges, clear of both
  task automatic move_reset(logic level);
    #($urandom_range(900, 100) / 1000.0);
    rst_n = level;
  endtask

  // rst_n starts high in some seeds, so that the design runs a few
  // cycles from its random state before the reset falls between edges.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    lead = $urandom_range(MAX_LEAD);

    reset_edge   = lead + 1;
    release_edge = reset_edge + RESET_EDGES;

    rst_n = (lead == 0) ? 1'b0 : 1'b1;
    if (lead > 0) begin
      wait (edge_count == lead);
      move_reset(1'b0);
    end

    wait (edge_count == reset_edge + RESET_EDGES - 1);
    move_reset(1'b1);
  end

  // ================================================================
  // Design assertions
  // ================================================================

`ifdef RTL_ASSERTIONS
  int assert_edge = 0;

  // The assertions stay off until core_reset is high at a falling edge
  // after R + 2, because the random state trips them in the cycles
  // before the reset reaches the core. A high core_reset before then
  // is part of the random state and does not count.
  initial begin
    $assertoff(0, dut);
    do
      @(negedge clk);
    while (edge_count < reset_edge + 2 || dut.core_reset !== 1'b1);
    $asserton(0, dut);
    assert_edge = edge_count + 1;
  end
`endif

  // ================================================================
  // Traffic and checks at every falling edge
  // ================================================================

  string  case_name;
  int     blocks;
  int     fill_next = 0;
  int     vec_next = 0;
  int     results_done = 0;
  int     early_results = 0;
  bit     fill_moving = 0;
  bit     vec_moving = 0;
  bit     res_moving = 0;
  int     first_fill = 0;
  int     first_vec = 0;
  int     first_result = 0;
  int     tail_left = -1;
  int     now;
  int     next_edge;
  logic   seen_fill_ready;
  logic   seen_vec_ready;
  logic   seen_res_valid;
  logic [103:0] seen_res_data;
  string  assert_note = "";

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "classify";
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 5;
    if (!load_case(case_name, blocks))
      finish_run("the case could not be loaded");

    forever begin
      @(negedge clk);
      now       = edge_count;
      next_edge = now + 1;

      // Transfers at edge now
      if (fill_moving)
        fill_next++;
      if (vec_moving)
        vec_next++;

      seen_fill_ready = fill_ready;
      seen_vec_ready  = vec_ready;
      seen_res_valid  = res_valid;
      seen_res_data   = res_data;

      // Port state as the next edge samples it
      if (next_edge >= reset_edge + 3 && $isunknown({fill_ready, vec_ready, res_valid}))
        fail($sformatf("edge %0d: unknown control output fill_ready=%b vec_ready=%b res_valid=%b",
                       next_edge, fill_ready, vec_ready, res_valid));

      if (next_edge >= reset_edge + 3 && next_edge <= release_edge + 2
          && (fill_ready !== 1'b0 || vec_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("R+%0d: port open in reset, fill_ready=%b vec_ready=%b res_valid=%b",
                       next_edge - reset_edge, fill_ready, vec_ready, res_valid));

      if (next_edge == release_edge + OPEN_EDGES && !(fill_ready === 1'b1 && vec_ready === 1'b1))
        fail($sformatf("F+%0d: fill_ready=%b vec_ready=%b, both must take the first transfer",
                       OPEN_EDGES, fill_ready, vec_ready));

      // Valid rises after R + 2 and waits for ready through the rest of the reset
      fill_valid = 1'b0;
      vec_valid  = 1'b0;
      if (next_edge > reset_edge + 2 && fill_next < beats.size()) begin
        fill_valid = 1'b1;
        fill_frame = beats[fill_next].frame;
        fill_addr  = beats[fill_next].addr;
        fill_last  = beats[fill_next].last;
        fill_data  = beats[fill_next].data;
      end
      if (next_edge > reset_edge + 2 && vec_next < packets.size()) begin
        vec_valid = 1'b1;
        vec_data  = packets[vec_next];
      end

      // Transfers at the next edge
      fill_moving = fill_valid && seen_fill_ready === 1'b1;
      vec_moving  = vec_valid && seen_vec_ready === 1'b1;
      res_moving  = res_ready && seen_res_valid === 1'b1;

      if (fill_moving && first_fill == 0)
        first_fill = next_edge;
      if (vec_moving && first_vec == 0)
        first_vec = next_edge;

      // A result taken at R + 2 or earlier counts as delivered before the reset
      if (res_moving && next_edge <= reset_edge + 2) begin
        early_results++;
      end else if (res_moving) begin
        if (first_result == 0)
          first_result = next_edge;
        if (results_done >= results.size())
          fail($sformatf("edge %0d: extra result %h after all %0d expected",
                         next_edge, seen_res_data, results.size()));
        else if (seen_res_data !== results[results_done])
          fail($sformatf("edge %0d: result %0d is %h, expected %h",
                         next_edge, results_done, seen_res_data, results[results_done]));
        results_done++;
      end

      // End of traffic, then a quiet tail for stray results
      if (tail_left < 0 && results_done >= results.size()
          && fill_next == beats.size() && vec_next == packets.size())
        tail_left = TAIL_CYCLES;
      if (tail_left == 0)
        break;
      if (tail_left > 0)
        tail_left--;

      if (now > CYCLE_LIMIT) begin
        fail($sformatf("time-out after %0d cycles, %0d of %0d beats, %0d of %0d packets, %0d of %0d results",
                       now, fill_next, beats.size(), vec_next, packets.size(),
                       results_done, results.size()));
        break;
      end
    end

    if (first_fill != release_edge + OPEN_EDGES || first_vec != release_edge + OPEN_EDGES)
      fail($sformatf("first fill beat at F+%0d and first packet at F+%0d, both must be at F+%0d",
                     first_fill - release_edge, first_vec - release_edge, OPEN_EDGES));

`ifdef RTL_ASSERTIONS
    if (assert_edge == 0 || assert_edge > release_edge + OPEN_EDGES)
      fail($sformatf("design assertions not on by F+%0d", OPEN_EDGES));
    if (assert_edge > 0)
      assert_note = $sformatf(", design assertions from R+%0d", assert_edge - reset_edge);
    else
      assert_note = ", design assertions off";
`endif

    finish_run($sformatf({"seed %0d, lead %0d, case %s, first fill and packet at F+%0d and F+%0d, ",
                          "%0d of %0d results from F+%0d, %0d taken before the reset%s"},
                         seed, lead, case_name, first_fill - release_edge, first_vec - release_edge,
                         results_done, results.size(), first_result - release_edge, early_results,
                         assert_note));
  end

endmodule
