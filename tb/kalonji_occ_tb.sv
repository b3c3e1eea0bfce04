// ==================================================================
// kalonji_occ_tb.sv   Self-checking top-level testbench
// ==================================================================

`timescale 1ns/1ps

module kalonji_occ_tb;

  import occ_pkg::FILTER_COLS;
  import occ_pkg::BLOCK_CYCLES;
  import occ_pkg::LATENCY;
  import occ_tb_pkg::*;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         fill_valid;
  logic         fill_ready;
  logic [1:0]   fill_frame;
  logic [7:0]   fill_addr;
  logic         fill_last;
  logic [255:0] fill_data;
  logic         vec_valid;
  logic         vec_ready;
  logic [63:0]  vec_data;
  logic         res_valid;
  logic         res_ready;
  logic [103:0] res_data;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  // ----------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------

  localparam int SPEC_LATENCY      = (FILTER_COLS == 2) ? 14 : 13;
  localparam int SPEC_BLOCK_CYCLES = (FILTER_COLS == 2) ? 128 : 64;
  localparam int SPEC_ROW_CYCLES   = (FILTER_COLS == 2) ? 3 : 2;
  localparam int FIFO_DEPTH        = 256;
  localparam int ORDER_DELAY       = 32;
  localparam int FIFO_STALL_CYCLES = 4 * SPEC_BLOCK_CYCLES;
  localparam int TAIL_CYCLES       = 2 * SPEC_BLOCK_CYCLES + SPEC_LATENCY + 8;
  localparam int IDLE_LIMIT        = 20 * SPEC_BLOCK_CYCLES + 1000;
  localparam longint EDGE_LIMIT    = 400000;
  localparam int ERROR_LIMIT       = 20;
  localparam int TIMED_RESETS      = SPEC_LATENCY + 3;

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------

  string   test_name;
  string   case_name;
  string   order;
  int      seed;
  realtime period_ns;
  realtime high_ns;
  realtime low_ns;

  bit random_ready;
  int fill_gap_percent;
  int vec_gap_percent;

  // ----------------------------------------------------------------
  // Case contents
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [1:0]   frame;
    logic [7:0]   addr;
    logic         last;
    logic [255:0] data;
  } beat_t;

  beat_t        beats[$];
  logic [63:0]  packets[$];
  logic [103:0] results[$];
  int           block_count;
  int           barriers_ahead[$];
  int           block_packet[$];

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  longint edge_count;
  int     error_count;

  // Port values seen after the last rising edge
  logic         seen_fill_ready;
  logic         seen_vec_ready;
  logic         seen_res_valid;
  logic [103:0] seen_res_data;
  logic         last_res_valid;

  // Reset sequence
  longint reset_edge;
  bit     in_reset;
  bit     reset_hold;
  bit     traffic_on;
  bit     ports_judged;
  bit     handshake_checks;

  // Streams
  int     fill_next;
  int     vec_next;
  bit     fill_moving;
  bit     vec_moving;
  bit     res_moving;
  int     results_done;
  int     blocks_taken;
  longint mark_edges[$];
  longint barrier_edges[$];
  longint block_edges[$];
  longint packet_edges[$];
  longint appear_edges[$];
  longint take_edges[$];
  longint last_transfer_edge;
  bit     ready_at[longint];

  // Fill acceptance for the single-window run
  bit     fill_offered_at[longint];
  bit     fill_taken_at[longint];

  // Latency
  int     quiet_blocks;
  int     latency_min;
  int     latency_max;
  int     latency_errors;

  // Start delays
  int     starts_checked;
  int     room_starts;
  int     room_delay;
  int     room_delay_block;
  int     head_starts;
  int     head_delay;
  int     head_delay_block;

  // Random result backpressure
  int     ready_percent;
  int     ready_phase_left;

  // Reset run
  int     reset_pass;
  bit     rerun;
  int     reset_after_results;
  int     reset_offsets[TIMED_RESETS];
  int     first_mark;

  // FIFO run
  typedef enum {FIFO_FILL, FIFO_DRAIN, FIFO_TRICKLE} fifo_phase_t;
  fifo_phase_t fifo_phase;
  int     vec_stall_run;
  int     vec_wait;
  longint last_result_edge;

  // End of run
  bit     finishing;
  int     tail_left;

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  task automatic print_latency();
    if (quiet_blocks == 0)
      return;
    $display("%0d blocks without contention", quiet_blocks);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;

    // The simulator completes the time step after $finish, so this process stops here
    wait (0);
  endtask

  task automatic abort_run(string message);
    fail(message);
    print_latency();
    finish_run();
  endtask

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  function automatic bit is_hex(string text, int digits);
    byte c;
    if (text.len() != digits)
      return 0;
    for (int i = 0; i < digits; i++) begin
      c = text.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        return 0;
    end
    return 1;
  endfunction

  typedef string words_t[$];

  function automatic words_t split_line(string line);
    words_t words;
    int     start;
    start = 0;
    for (int i = 0; i <= line.len(); i++)
      if (i == line.len() || line.getc(i) == " ") begin
        if (i > start)
          words.push_back(line.substr(start, i - 1));
        start = i + 1;
      end
    return words;
  endfunction

  task automatic load_case(string name);
    string  path;
    string  line;
    words_t words;
    int     file;
    int     number;
    int     barriers;
    bit     good;
    beat_t  beat;
    logic [255:0] value;

    path = {"tests/cases/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0)
      abort_run($sformatf("cannot open %s", path));

    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) inside {8'h0a, 8'h0d, 8'h20, 8'h09}))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;

      words = split_line(line);
      good = 0;
      if (words.size() == 5 && words[0] == "F" && is_hex(words[1], 1) && is_hex(words[2], 2)
          && (words[3] == "0" || words[3] == "1") && is_hex(words[4], 64)) begin
        void'($sscanf(words[1], "%h", value));
        good = (value < 4);
        beat.frame = value[1:0];
        void'($sscanf(words[2], "%h", value));
        beat.addr = value[7:0];
        beat.last = (words[3] == "1");
        void'($sscanf(words[4], "%h", value));
        beat.data = value;
        beats.push_back(beat);
      end else if (words.size() == 2 && words[0] == "V" && is_hex(words[1], 16)) begin
        void'($sscanf(words[1], "%h", value));
        packets.push_back(value[63:0]);
        good = 1;
      end else if (words.size() == 2 && words[0] == "R" && is_hex(words[1], 26)) begin
        void'($sscanf(words[1], "%h", value));
        results.push_back(value[103:0]);
        good = 1;
      end
      if (!good)
        abort_run($sformatf("%s line %0d cannot be read: %s", path, number, line));
    end
    $fclose(file);

    // Blocks and the barriers ahead of each
    block_count = 0;
    barriers = 0;
    foreach (packets[i]) begin
      if (packets[i][63:62] == 2'b10)
        barriers++;
      if (packets[i][63:62] == 2'b00) begin
        block_count++;
        barriers_ahead.push_back(barriers);
        block_packet.push_back(i);
      end
    end

    if (block_count == 0 || beats.size() == 0)
      abort_run($sformatf("%s holds no blocks or no fill beats", path));
    if (results.size() != block_count)
      abort_run($sformatf("%s has %0d results for %0d blocks", path, results.size(), block_count));
    $display("case %s: %0d fill beats, %0d packets, %0d blocks", name, beats.size(), packets.size(), block_count);
  endtask

  // ----------------------------------------------------------------
  // Read record
  // ----------------------------------------------------------------

  localparam longint NO_READ    = -1;
  localparam longint SPLIT_READ = -2;

  function automatic longint time_to_edge(realtime stamp);
    return longint'((stamp - low_ns) / period_ns) + 1;
  endfunction

  // Edge of read number index, which every window SRAM must have seen at once
  function automatic longint read_edge(int index);
    realtime stamp;
    bit      first;
    first = 1;
    stamp = 0.0;
    if (read_times.num() == 0)
      return NO_READ;
    foreach (read_times[sram]) begin
      if (read_times[sram].size() <= index)
        return NO_READ;
      if (first)
        stamp = read_times[sram][index];
      else if (read_times[sram][index] != stamp)
        return SPLIT_READ;
      first = 0;
    end
    return time_to_edge(stamp);
  endfunction

  function automatic void check_reads();
    int expected;
    expected = SPEC_BLOCK_READS * block_count;
    if (read_times.num() != SPEC_WINDOW_SRAMS)
      fail($sformatf("%0d window SRAMs were read, expected %0d", read_times.num(), SPEC_WINDOW_SRAMS));
    foreach (read_times[sram])
      if (read_times[sram].size() != expected)
        fail($sformatf("%s made %0d reads for %0d blocks, expected %0d",
                       sram, read_times[sram].size(), block_count, expected));
    for (int i = 0; i < expected; i++)
      if (read_edge(i) == SPLIT_READ) begin
        fail($sformatf("read %0d was not made by every window SRAM in the same cycle", i));
        return;
      end

    // Blocks start at most once every T cycles
    for (int block = 1; block < block_count; block++)
      if (read_edge(SPEC_BLOCK_READS * block) - read_edge(SPEC_BLOCK_READS * (block - 1)) < SPEC_BLOCK_CYCLES)
        fail($sformatf("blocks %0d and %0d started less than %0d cycles apart", block - 1, block, SPEC_BLOCK_CYCLES));
  endfunction

  // Reads of a block begin after its packet and after the mark of its barrier
  function automatic void check_read_order();
    longint first_read;
    int     barrier;
    for (int block = 0; block < block_count; block++) begin
      first_read = read_edge(SPEC_BLOCK_READS * block);
      if (first_read < 0)
        return;
      if (first_read <= block_edges[block])
        fail($sformatf("block %0d was read at edge %0d, before its packet was taken at edge %0d",
                       block, first_read, block_edges[block]));
      barrier = barriers_ahead[block];
      if (barrier > 0 && (mark_edges.size() < barrier || first_read <= mark_edges[barrier - 1]))
        fail($sformatf("block %0d behind barrier %0d was read at edge %0d, before its fill mark was taken",
                       block, barrier, first_read));
    end
  endfunction

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  // A new result is at the port after edge now
  function automatic void note_result(longint now);
    int     index;
    longint final_read;
    bit     quiet;
    int     latency;

    index = results_done;
    if (index >= results.size())
      return;
    appear_edges.push_back(now);
    last_result_edge = now;

    final_read = read_edge(SPEC_BLOCK_READS * (index + 1) - 1);
    if (final_read == SPLIT_READ) begin
      fail($sformatf("the window SRAMs disagree on the final read of block %0d", index));
      return;
    end
    if (final_read == NO_READ || final_read >= now) begin
      fail($sformatf("result %0d is at the port before the final window read of its block", index));
      return;
    end

    quiet = (index == 0) || (take_edges[index - 1] <= final_read);
    for (longint e = final_read; e <= now && quiet; e++)
      if (!ready_at.exists(e) || !ready_at[e])
        quiet = 0;
    if (!quiet)
      return;

    latency = int'(now - final_read);
    if (quiet_blocks == 0 || latency < latency_min)
      latency_min = latency;
    if (quiet_blocks == 0 || latency > latency_max)
      latency_max = latency;
    quiet_blocks++;
    if (latency != SPEC_LATENCY) begin
      if (latency_errors < 4)
        $display("block %0d: final read at edge %0d, result after edge %0d, latency %0d",
                 index, final_read, now, latency);
      latency_errors++;
    end
  endfunction

  function automatic void take_result(longint edge_number);
    if (results_done >= results.size()) begin
      fail($sformatf("extra result %h after all %0d expected", seen_res_data, results.size()));
    end else if (seen_res_data !== results[results_done]) begin
      fail($sformatf("result %0d is %h, expected %h", results_done, seen_res_data, results[results_done]));
    end
    take_edges.push_back(edge_number);
    results_done++;
  endfunction

  // A block starts as soon as its last start condition holds, so a block held only by room in
  // the output buffer, or only by its packet, must start a fixed delay after that transfer.
  function automatic void check_starts();
    longint start;
    longint previous;
    longint accepted;
    int     block;
    int     index;
    int     barrier;
    int     delay;
    bit     head_waits;

    while (starts_checked < block_count && starts_checked < block_edges.size()) begin
      block = starts_checked;
      start = read_edge(SPEC_BLOCK_READS * block);
      if (start < 0)
        return;
      starts_checked++;

      // Room for block b needs result b - 2 taken
      if (block >= 2 && (take_edges.size() < block - 1 || take_edges[block - 2] >= start)) begin
        fail($sformatf("block %0d started at edge %0d before result %0d left the output buffer",
                       block, start, block - 2));
        continue;
      end

      previous = (block > 0) ? read_edge(SPEC_BLOCK_READS * (block - 1)) : 0;
      index    = block_packet[block];
      accepted = block_edges[block];
      barrier  = barriers_ahead[block];

      // Room in the output buffer
      if (block >= 2 && index > 0 && packets[index - 1][63:62] == 2'b00 && accepted <= previous
          && start > previous + SPEC_BLOCK_CYCLES) begin
        delay = int'(start - take_edges[block - 2]);
        room_starts++;
        if (room_starts == 1) begin
          room_delay       = delay;
          room_delay_block = block;
        end else if (delay != room_delay) begin
          fail($sformatf("block %0d started %0d cycles after room was made for it, block %0d after %0d",
                         block, delay, room_delay_block, room_delay));
        end
      end

      // Packet into an empty FIFO, all else ready
      head_waits = (block > 0 && accepted < previous + SPEC_BLOCK_CYCLES)
                   || (index > 0 && (packets[index - 1][63:62] == 2'b10
                                     || packet_edges[index - 1] + SPEC_BLOCK_CYCLES > accepted))
                   || (block >= 2 && take_edges[block - 2] >= accepted)
                   || (barrier > 0 && (mark_edges.size() < barrier
                                       || mark_edges[barrier - 1] + SPEC_BLOCK_CYCLES > accepted));
      if (!head_waits) begin
        delay = int'(start - accepted);
        head_starts++;
        if (head_starts == 1) begin
          head_delay       = delay;
          head_delay_block = block;
        end else if (delay != head_delay) begin
          fail($sformatf("block %0d started %0d cycles after its packet reached an empty FIFO, block %0d after %0d",
                         block, delay, head_delay_block, head_delay));
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Stream drivers
  // ----------------------------------------------------------------

  function automatic bit gap(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  function automatic bit fill_allowed(longint now);
    int mark;
    if (reset_hold)
      return 1;
    if (!traffic_on || gap(fill_gap_percent))
      return 0;

    // Timed reset passes trickle the beats behind the first mark, so some are left at the reset
    if (test_name == "reset" && reset_pass > 0 && !rerun && fill_next > first_mark && gap(90))
      return 0;

    // Vector stream first: a mark waits for its barrier packet
    if (test_name == "barriers" && order == "packet_first" && beats[fill_next].last) begin
      mark = mark_edges.size();
      if (barrier_edges.size() <= mark || now + 1 < barrier_edges[mark] + ORDER_DELAY)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit vec_allowed(longint now);
    int  barrier;
    bit  block;
    if (reset_hold)
      return 1;
    if (!traffic_on || gap(vec_gap_percent))
      return 0;
    block = (packets[vec_next][63:62] == 2'b00);

    // Fill stream first: a barrier packet waits for its mark
    if (test_name == "barriers" && order == "mark_first" && packets[vec_next][63:62] == 2'b10) begin
      barrier = barrier_edges.size();
      if (mark_edges.size() <= barrier || now + 1 < mark_edges[barrier] + ORDER_DELAY)
        return 0;
    end

    // Pace blocks before the reset so that packets are left to hold vec_valid high through it
    if (test_name == "reset" && !rerun && block && blocks_taken - results_done >= 3)
      return 0;

    if (test_name == "fifo") begin
      if (fifo_phase == FIFO_DRAIN)
        return 0;
      if (fifo_phase == FIFO_TRICKLE && vec_wait > 0) begin
        vec_wait--;
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void drive_fill(longint now);
    if (fill_valid && !fill_moving)
      return;
    fill_valid = 0;
    fill_frame = 'x;
    fill_addr  = 'x;
    fill_last  = 'x;
    fill_data  = 'x;
    if (fill_next >= beats.size() || !fill_allowed(now))
      return;
    fill_valid = 1;
    fill_frame = beats[fill_next].frame;
    fill_addr  = beats[fill_next].addr;
    fill_last  = beats[fill_next].last;
    fill_data  = beats[fill_next].data;
  endfunction

  function automatic void drive_vec(longint now);
    if (vec_valid && !vec_moving)
      return;
    vec_valid = 0;
    vec_data  = 'x;
    if (vec_next >= packets.size() || !vec_allowed(now))
      return;
    vec_valid = 1;
    vec_data  = packets[vec_next];
  endfunction

  function automatic void drive_ready(longint now);
    if (reset_hold) begin
      res_ready = (now >= reset_edge + 2);
      return;
    end
    if (!traffic_on) begin
      res_ready = 0;
      return;
    end
    if (finishing || rerun) begin
      res_ready = 1;
      return;
    end
    if (test_name == "fifo") begin
      res_ready = (fifo_phase != FIFO_FILL);
      return;
    end
    if (test_name == "reset" && reset_pass > 0) begin
      res_ready = 0;
      return;
    end
    if (random_ready) begin
      if (ready_phase_left == 0) begin
        case ($urandom_range(4))
          0, 1:    ready_percent = 100;
          2:       ready_percent = 70;
          3:       ready_percent = 35;
          default: ready_percent = 0;
        endcase
        ready_phase_left = $urandom_range(200, 16);
      end
      ready_phase_left--;
      res_ready = ($urandom_range(99) < ready_percent);
      return;
    end
    res_ready = 1;
  endfunction

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  // Move rst_n between edges, a random part of the way to the next rising edge
  task automatic move_reset(logic level);
    int low_ps;
    int delay_ps;
    low_ps   = int'(low_ns * 1000.0);
    delay_ps = $urandom_range(low_ps * 4 / 5, low_ps / 5);
    fork
      begin
        #(delay_ps / 1000.0);
        rst_n = level;
      end
    join_none
  endtask

  function automatic void restart_streams();
    fill_next      = 0;
    vec_next       = 0;
    fill_moving    = 0;
    vec_moving     = 0;
    res_moving     = 0;
    fill_valid     = 0;
    vec_valid      = 0;
    results_done   = 0;
    blocks_taken   = 0;
    last_res_valid = 0;
    mark_edges.delete();
    barrier_edges.delete();
    block_edges.delete();
    packet_edges.delete();
    appear_edges.delete();
    take_edges.delete();
    starts_checked = 0;
  endfunction

  // Port checks from R + 2 to F + 2, with F = R + 3
  task automatic reset_window(longint now);
    if (now >= reset_edge + 2 && now <= reset_edge + 4) begin
      if (seen_fill_ready !== 1'b0 || seen_vec_ready !== 1'b0 || seen_res_valid !== 1'b0)
        fail($sformatf("ports open %0d edges after reset was sampled (fill_ready %b, vec_ready %b, res_valid %b)",
                       now - reset_edge, seen_fill_ready, seen_vec_ready, seen_res_valid));
    end

    if (now == reset_edge + 2) begin
      ports_judged = 1;
      if (reset_hold) begin
        restart_streams();
        reset_pass++;
        if (reset_pass > TIMED_RESETS) begin
          rerun = 1;
          $display("reset: the case restarts from its start for the checked pass");
        end else begin
          fill_next = first_mark;
        end
      end
      move_reset(1'b1);
    end

    if (now == reset_edge + 5) begin
      if (seen_fill_ready !== 1'b1 || seen_vec_ready !== 1'b1 || seen_res_valid !== 1'b0)
        fail($sformatf("ports not open after F + 2 (fill_ready %b, vec_ready %b, res_valid %b)",
                       seen_fill_ready, seen_vec_ready, seen_res_valid));
      clear_reads();
      in_reset           = 0;
      reset_hold         = 0;
      traffic_on         = 1;
      handshake_checks   = 1;
      last_transfer_edge = now;
    end
  endtask

  task automatic start_mid_reset(longint now);
    int reads;
    reads = 0;
    foreach (read_times[sram])
      reads = read_times[sram].size();
    $display("reset %0d: rst_n falls before edge %0d; %0d results taken, %0d blocks pending, %0d reads made",
             reset_pass, now + 1, results_done, blocks_taken - results_done, reads);
    in_reset         = 1;
    reset_hold       = 1;
    traffic_on       = 0;
    handshake_checks = 0;
    reset_edge       = now + 1;
    move_reset(1'b0);
  endtask

  // The first pass resets at a random point with results delivered. The timed passes hold
  // res_ready low and place the edge R + 3 at a set offset from the first read of the
  // first block, so that the reset meets the second block at every stage of its life.
  task automatic reset_control(longint now);
    longint anchor;
    longint target;
    bit     streams_left;

    if (test_name != "reset" || rerun || in_reset || !traffic_on)
      return;
    streams_left = (beats.size() - fill_next >= 4) && (packets.size() - vec_next >= 4);

    if (reset_pass == 0) begin
      if (results_done >= reset_after_results && seen_res_valid
          && blocks_taken - results_done >= 2 && streams_left)
        start_mid_reset(now);
      return;
    end

    anchor = read_edge(0);
    if (anchor < 0)
      return;
    target = anchor + reset_offsets[reset_pass - 1] - 4;
    if (now < target)
      return;
    if (now > target || !streams_left || blocks_taken == results_done)
      abort_run($sformatf("reset pass %0d cannot reset with traffic at edge %0d", reset_pass, target + 1));
    start_mid_reset(now);
  endtask

  // ----------------------------------------------------------------
  // Cycle step, at every falling edge
  // ----------------------------------------------------------------

  task automatic step();
    longint now;
    now = edge_count;

    seen_fill_ready = fill_ready;
    seen_vec_ready  = vec_ready;
    seen_res_valid  = res_valid;
    seen_res_data   = res_data;

    if (in_reset)
      reset_window(now);

    // New result at the port
    if (traffic_on && seen_res_valid && (!last_res_valid || res_moving))
      note_result(now);
    last_res_valid = seen_res_valid;

    // Run phases
    reset_control(now);

    if (test_name == "fifo" && traffic_on)
      fifo_control(now);

    if (traffic_on && !finishing && fill_next == beats.size() && vec_next == packets.size()
        && results_done == results.size()) begin
      if (test_name == "reset" && !rerun)
        abort_run("the case ended before the reset point was reached");
      finishing = 1;
      tail_left = TAIL_CYCLES;
    end

    // Inputs for the next edge
    drive_fill(now);
    drive_vec(now);
    drive_ready(now);
    ready_at[now + 1] = res_ready;

    // Transfers at the next edge
    fill_moving = fill_valid && seen_fill_ready;
    vec_moving  = vec_valid && seen_vec_ready;
    res_moving  = res_ready && seen_res_valid;

    if (test_name == "one_lane" && fill_valid) begin
      fill_offered_at[now + 1] = 1;
      fill_taken_at[now + 1]   = fill_moving;
    end

    if (fill_moving) begin
      if (beats[fill_next].last)
        mark_edges.push_back(now + 1);
      fill_next++;
      last_transfer_edge = now + 1;
    end

    if (vec_moving) begin
      case (packets[vec_next][63:62])
        2'b00: begin
          block_edges.push_back(now + 1);
          blocks_taken++;
        end
        2'b10: barrier_edges.push_back(now + 1);
        default: ;
      endcase
      packet_edges.push_back(now + 1);
      vec_next++;
      last_transfer_edge = now + 1;
      if (test_name == "fifo" && fifo_phase == FIFO_TRICKLE)
        vec_wait = $urandom_range(2 * SPEC_BLOCK_CYCLES + 20);
    end

    if (res_moving) begin
      take_result(now + 1);
      last_transfer_edge = now + 1;
    end

    if (traffic_on)
      check_starts();

    // Watchdog
    if (traffic_on && !finishing && now - last_transfer_edge > IDLE_LIMIT)
      abort_run($sformatf("time-out: no transfer for %0d cycles; %0d of %0d fill beats, %0d of %0d packets, %0d of %0d results",
                          IDLE_LIMIT, fill_next, beats.size(), vec_next, packets.size(), results_done, results.size()));
    if (now > EDGE_LIMIT)
      abort_run($sformatf("time-out after %0d cycles", now));
    if (error_count >= ERROR_LIMIT)
      abort_run("too many errors");
  endtask

  // ----------------------------------------------------------------
  // FIFO run
  // ----------------------------------------------------------------

  task automatic fifo_control(longint now);
    case (fifo_phase)
      FIFO_FILL: begin
        if (vec_valid && !vec_moving && seen_res_valid)
          vec_stall_run++;
        else
          vec_stall_run = 0;
        if (vec_stall_run >= FIFO_STALL_CYCLES) begin
          $display("fifo: %0d packets taken before vec_ready stayed low with res_ready low", vec_next);
          if (vec_next < FIFO_DEPTH)
            fail($sformatf("the vector port took only %0d packets, the FIFO must hold %0d", vec_next, FIFO_DEPTH));
          if (read_edge(2 * SPEC_BLOCK_READS - 1) < 0 || read_edge(2 * SPEC_BLOCK_READS) != NO_READ)
            fail("with res_ready low, exactly two blocks must start and fill the output buffer");
          fifo_phase = FIFO_DRAIN;
        end else if (vec_next == packets.size() && !vec_valid) begin
          abort_run($sformatf("all %0d packets were taken with res_ready low, so the FIFO was never full", vec_next));
        end
      end
      FIFO_DRAIN: begin
        if (!vec_valid && results_done == blocks_taken && now - last_result_edge >= 2 * SPEC_BLOCK_CYCLES) begin
          $display("fifo: drained at edge %0d, %0d results taken; the rest follows with gaps", now, results_done);
          fifo_phase = FIFO_TRICKLE;
        end
      end
      default: ;
    endcase
  endtask

  // ----------------------------------------------------------------
  // Figures at the end of a run
  // ----------------------------------------------------------------

  function automatic void report_throughput();
    int  count;
    real mean;
    count = appear_edges.size();
    if (count < 65) begin
      fail($sformatf("only %0d results, 65 are needed for the throughput", count));
      return;
    end
    mean = real'(appear_edges[count - 1] - appear_edges[0]) / real'(count - 1);
    $display("FIGURE block_cycles %0.3f", mean);
    if (mean > real'(SPEC_BLOCK_CYCLES))
      fail($sformatf("%0.3f cycles a block, more than %0d", mean, SPEC_BLOCK_CYCLES));
  endfunction

  function automatic void report_barrier_order();
    int count;
    count = (mark_edges.size() < barrier_edges.size()) ? mark_edges.size() : barrier_edges.size();
    if (count == 0 || mark_edges.size() != barrier_edges.size())
      fail($sformatf("%0d barrier packets and %0d fill marks were sent", barrier_edges.size(), mark_edges.size()));
    for (int k = 0; k < count; k++)
      if ((order == "packet_first") != (barrier_edges[k] < mark_edges[k]))
        fail($sformatf("barrier %0d: packet at edge %0d, mark at edge %0d, not in %s order",
                       k + 1, barrier_edges[k], mark_edges[k], order));
    $display("barriers: %0d barriers, %s", count, order);
  endfunction

  function automatic void report_single_window();
    longint span_first;
    longint span_last;
    longint start;
    int     reading_offered, reading_taken;
    int     other_offered, other_taken;
    int     stalls;
    bit     reading[longint];
    real    reading_rate, other_rate;

    for (int block = 0; block < block_count; block++) begin
      span_first = read_edge(SPEC_BLOCK_READS * block);
      span_last  = read_edge(SPEC_BLOCK_READS * block + SPEC_BLOCK_READS - 1);
      if (span_first < 0 || span_last < 0) begin
        fail("the reads of every block are needed for the fill rate");
        return;
      end
      for (longint e = span_first; e <= span_last; e++)
        reading[e] = 1;
    end

    start = read_edge(0);
    reading_offered = 0; reading_taken = 0;
    other_offered = 0; other_taken = 0;
    stalls = 0;
    foreach (fill_offered_at[e]) begin
      if (!fill_taken_at[e])
        stalls++;
      if (e < start)
        continue;
      if (reading.exists(e)) begin
        reading_offered++;
        reading_taken += fill_taken_at[e];
      end else begin
        other_offered++;
        other_taken += fill_taken_at[e];
      end
    end

    if (reading_offered == 0 || other_offered == 0) begin
      fail("the fill stream did not run both during and between block reads");
      return;
    end
    reading_rate = real'(reading_taken) / real'(reading_offered);
    other_rate   = real'(other_taken) / real'(other_offered);
    $display("one_lane: %0.3f beats a cycle while the window is read (%0d cycles), %0.3f otherwise (%0d cycles)",
             reading_rate, reading_offered, other_rate, other_offered);
    $display("one_lane: fill_ready low in %0d cycles with a beat waiting", stalls);
    if (stalls == 0)
      fail("fill_ready never fell with every beat going to one window");
    if (reading_rate < 0.40 || reading_rate > 0.65)
      fail($sformatf("%0.3f beats a cycle while the window is read, expected about 0.5", reading_rate));
    if (other_rate < 0.85)
      fail($sformatf("%0.3f beats a cycle between reads, expected about 1", other_rate));
  endfunction

  // ----------------------------------------------------------------
  // Handshake rules
  // ----------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!handshake_checks)
                   res_valid && !res_ready |=> res_valid)
    else $error("res_valid fell without a transfer");

  assert property (@(posedge clk) disable iff (!handshake_checks)
                   res_valid && !res_ready |=> $stable(res_data))
    else $error("res_data changed while the result waited");

  assert property (@(posedge clk) disable iff (!ports_judged)
                   !$isunknown({fill_ready, vec_ready, res_valid}))
    else $error("unknown value on fill_ready, vec_ready or res_valid");

  // Ports come from registers, so nothing moves between the falling and the next rising edge
  always @(negedge clk) begin
    if (ports_judged) begin
      #(low_ns - 0.002);
      if (fill_ready !== seen_fill_ready || vec_ready !== seen_vec_ready
          || res_valid !== seen_res_valid || res_data !== seen_res_data)
        fail("an output changed between clock edges");
    end
  end

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------

  initial begin
    int period_ps;

    // Clean start, whatever the simulator filled in
    clk        = 0;
    rst_n      = 0;
    scan_en    = 0;
    scan_in    = '0;
    fill_valid = 0;
    fill_frame = 'x;
    fill_addr  = 'x;
    fill_last  = 'x;
    fill_data  = 'x;
    vec_valid  = 0;
    vec_data   = 'x;
    res_ready  = 0;

    edge_count       = 0;
    error_count      = 0;
    in_reset         = 1;
    reset_hold       = 0;
    traffic_on       = 0;
    ports_judged     = 0;
    handshake_checks = 0;
    reset_edge       = 1;
    quiet_blocks     = 0;
    latency_min      = 0;
    latency_max      = 0;
    latency_errors   = 0;
    room_starts      = 0;
    room_delay       = 0;
    room_delay_block = 0;
    head_starts      = 0;
    head_delay       = 0;
    head_delay_block = 0;
    ready_percent    = 100;
    ready_phase_left = 0;
    reset_pass       = 0;
    rerun            = 0;
    fifo_phase       = FIFO_FILL;
    vec_stall_run    = 0;
    vec_wait         = 0;
    last_result_edge = 0;
    finishing        = 0;
    tail_left        = 0;
    random_ready     = 0;
    fill_gap_percent = 0;
    vec_gap_percent  = 0;
    last_transfer_edge = 0;
    restart_streams();

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("order=%s", order))
      order = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    void'($urandom(seed));

    period_ps = int'(period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    period_ns = high_ns + low_ns;
    $display("test %s, seed %0d, clock %0.3f ns, FILTER_COLS %0d", test_name, seed, period_ns, FILTER_COLS);

    // Sizing against the block timing table
    if (!(FILTER_COLS inside {2, 3, 4}))
      abort_run($sformatf("FILTER_COLS %0d is not in the timing table", FILTER_COLS));
    if (LATENCY != SPEC_LATENCY)
      fail($sformatf("occ_pkg LATENCY is %0d, the timing table gives %0d", LATENCY, SPEC_LATENCY));
    if (BLOCK_CYCLES != SPEC_BLOCK_CYCLES)
      fail($sformatf("occ_pkg BLOCK_CYCLES is %0d, the timing table gives %0d", BLOCK_CYCLES, SPEC_BLOCK_CYCLES));

    // Test selection
    case (test_name)
      "workload", "one_lane", "config", "filter", "range", "classify", "fifo":
        case_name = test_name;
      "backpressure", "random": begin
        case_name        = test_name;
        random_ready     = 1;
        fill_gap_percent = 25;
        vec_gap_percent  = 25;
      end
      "barriers": begin
        case_name = "barriers";
        if (order != "packet_first" && order != "mark_first")
          abort_run($sformatf("barriers needs +order=packet_first or +order=mark_first, not '%s'", order));
      end
      "reset": begin
        case_name           = "reset";
        random_ready        = 1;
        reset_after_results = 3 + $urandom_range(2);
        reset_offsets[0]    = SPEC_BLOCK_CYCLES - 3;
        reset_offsets[1]    = SPEC_BLOCK_CYCLES + 1;
        reset_offsets[2]    = SPEC_BLOCK_CYCLES + 11 * SPEC_ROW_CYCLES;
        for (int i = 3; i < TIMED_RESETS; i++)
          reset_offsets[i] = SPEC_BLOCK_CYCLES + 21 * SPEC_ROW_CYCLES + i - 2;
      end
      default:
        abort_run($sformatf("unknown test '%s'", test_name));
    endcase
    load_case(case_name);
    first_mark = 0;
    while (first_mark < beats.size() && !beats[first_mark].last)
      first_mark++;
    if (test_name == "reset" && first_mark == beats.size())
      abort_run("the reset case has no fill mark");

    // Clock
    fork
      forever begin
        #(low_ns);
        edge_count++;
        clk = 1;
        #(high_ns);
        clk = 0;
      end
    join_none

    // Three edges with rst_n low, then traffic from F + 2
    while (!finishing || tail_left > 0) begin
      @(negedge clk);
      step();
      if (finishing)
        tail_left--;
    end

    // Final checks
    if (results_done != results.size())
      fail($sformatf("%0d of %0d results taken", results_done, results.size()));
    check_reads();
    check_read_order();
    if (test_name == "workload")
      report_throughput();
    if (test_name == "one_lane")
      report_single_window();
    if (test_name == "barriers")
      report_barrier_order();
    if (test_name == "fifo" && appear_edges.size() > 1 && appear_edges[1] != take_edges[0])
      fail("the second result was not waiting in the output buffer when res_ready rose");
    if (traffic_on)
      check_starts();
    $display("starts: %0d on room in the output buffer after %0d cycles, %0d on a packet after %0d cycles",
             room_starts, room_delay, head_starts, head_delay);
    if (test_name == "fifo" && head_starts < 4)
      fail($sformatf("only %0d blocks had their packet arrive at an empty FIFO, 4 are needed", head_starts));
    print_latency();
    if (quiet_blocks > 0 && (latency_min != SPEC_LATENCY || latency_max != SPEC_LATENCY))
      fail($sformatf("latency %0d to %0d cycles, the timing table gives %0d", latency_min, latency_max, SPEC_LATENCY));
    $display("test %s: %0d results checked in %0d cycles", test_name, results.size(), edge_count);
    finish_run();
  end

endmodule
