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

  localparam int SPEC_LATENCY      = 13;
  localparam int SPEC_BLOCK_CYCLES = 64;
  localparam int RESULT_ENTRIES    = 3;
  localparam int FIFO_DEPTH        = 256;
  localparam int ORDER_DELAY       = 32;
  localparam int FIFO_STALL_CYCLES = 4 * SPEC_BLOCK_CYCLES;
  localparam int TAIL_CYCLES       = 2 * SPEC_BLOCK_CYCLES + SPEC_LATENCY + 8;
  localparam int IDLE_LIMIT        = 20 * SPEC_BLOCK_CYCLES + 1000;
  localparam longint EDGE_LIMIT    = 400000;
  localparam int ERROR_LIMIT       = 20;
  localparam int TIMED_RESETS      = SPEC_LATENCY + 3;
  localparam int PHASE_RESET       = 8;

  // Slot schedule: the 11 fg rows then the 11 bg rows, the final read 62 cycles after
  // slot 0's main read. A row that starts at pixel 22 of a word or later takes two words.
  localparam int  PATCH_ROWS        = 11;
  localparam int  SLOTS             = 2 * PATCH_ROWS;
  localparam int  FINAL_READ        = 3 * (SLOTS - 1) - 1;
  localparam int  STRADDLE_COLUMN   = 22;
  localparam real STRADDLE_FILL_MIN = 0.9679;

  // Pace case: res_ready held low after some of its results. A result may wait up to
  // 67 cycles without delaying a block, and the longer holds make blocks wait for room.
  localparam int HOLDS               = 5;
  localparam int HOLD_RESULTS[HOLDS] = '{3, 6, 9, 12, 17};
  localparam int HOLD_CYCLES[HOLDS]  = '{46, 47, 67, 150, 150};
  localparam int HOLD_FREE           = 67;

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------

  string   test_name;
  string   case_dir;
  string   case_list[$];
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
  int           case_first_beat[$];
  int           case_first_packet[$];
  int           case_first_result[$];
  int           block_count;
  int           barrier_count;
  int           barriers_ahead[$];
  int           block_packet[$];
  int           block_phase[$];
  int           marks_before[$];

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

  // Beats accepted for each window in order, and the edge at which each was written
  int     accepted_beats[4][$];
  longint beat_written[int];

  // Fill acceptance for the single-window and straddle cases
  bit     fill_offered_at[longint];
  bit     fill_taken_at[longint];
  int     fill_case_at[longint];

  // Pace case
  int     hold_left;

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
    int     blocks;
    bit     good;
    beat_t  beat;
    logic [255:0] value;

    case_first_beat.push_back(beats.size());
    case_first_packet.push_back(packets.size());
    case_first_result.push_back(results.size());
    path = {case_dir, name, ".txt"};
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

    blocks = 0;
    for (int i = case_first_packet[$]; i < packets.size(); i++)
      if (packets[i][63:62] == 2'b00)
        blocks++;
    if (blocks == 0 || beats.size() == case_first_beat[$])
      abort_run($sformatf("%s holds no blocks or no fill beats", path));
    if (results.size() - case_first_result[$] != blocks)
      abort_run($sformatf("%s has %0d results for %0d blocks", path, results.size() - case_first_result[$], blocks));
    $display("case %s: %0d fill beats, %0d packets, %0d blocks", name, beats.size() - case_first_beat[$],
             packets.size() - case_first_packet[$], blocks);
  endtask

  // Blocks and the barriers ahead of each, over every case of the run
  function automatic void index_blocks();
    int barriers;
    int phase;
    int marks;
    block_count = 0;
    barriers = 0;
    phase = PHASE_RESET;
    foreach (packets[i]) begin
      if (packets[i][63:62] == 2'b01 && packets[i][61:56] == 6'd0)
        phase = int'(packets[i][3:0]);
      if (packets[i][63:62] == 2'b10)
        barriers++;
      if (packets[i][63:62] == 2'b00) begin
        block_count++;
        barriers_ahead.push_back(barriers);
        block_packet.push_back(i);
        block_phase.push_back(phase);
      end
    end
    barrier_count = barriers;

    marks = 0;
    foreach (beats[i]) begin
      marks_before.push_back(marks);
      if (beats[i].last)
        marks++;
    end
  endfunction

  // Case of result number index
  function automatic int case_of(int index);
    int owner;
    owner = 0;
    foreach (case_first_result[c])
      if (index >= case_first_result[c])
        owner = c;
    return owner;
  endfunction

  function automatic int case_of_beat(int index);
    int owner;
    owner = 0;
    foreach (case_first_beat[c])
      if (index >= case_first_beat[c])
        owner = c;
    return owner;
  endfunction

  function automatic int case_index(string name);
    foreach (case_list[c])
      if (case_list[c] == name)
        return c;
    return -1;
  endfunction

  // First and last block of a case
  function automatic void case_blocks(int owner, output int first, output int last);
    first = case_first_result[owner];
    last  = (owner + 1 < case_first_result.size()) ? case_first_result[owner + 1] - 1 : results.size() - 1;
  endfunction

  // The streams of a case wait until every result of the cases ahead has been taken,
  // because its fill could otherwise rewrite words that their blocks still read.
  function automatic bit held_by_case(int index, bit packet);
    for (int c = 1; c < case_first_result.size(); c++)
      if (results_done < case_first_result[c]
          && index >= (packet ? case_first_packet[c] : case_first_beat[c]))
        return 1;
    return 0;
  endfunction

  // ----------------------------------------------------------------
  // Read record
  // ----------------------------------------------------------------

  localparam longint NO_READ = -1;

  // Blocks found in the read record: the edge of the slot-0 main read, the block's
  // earliest read in any window, and its first-word reads over the four windows
  longint block_starts[$];
  longint block_first_reads[$];
  int     block_first_words[$];
  int     blocks_read;
  int     read_cursor[string];

  function automatic longint time_to_edge(realtime stamp);
    return longint'((stamp - low_ns) / period_ns) + 1;
  endfunction

  function automatic longint read_at(string sram, int index);
    return time_to_edge(sram_reads[sram][index].stamp);
  endfunction

  function automatic int cursor_of(string sram);
    return read_cursor.exists(sram) ? read_cursor[sram] : 0;
  endfunction

  // Main read of slot k after the main read of slot 0
  function automatic int slot_offset(int k);
    return 3 * k - ((k >= PATCH_ROWS) ? 1 : 0);
  endfunction

  function automatic longint start_edge(int block);
    return (block < block_starts.size()) ? block_starts[block] : NO_READ;
  endfunction

  function automatic longint first_read_edge(int block);
    return (block < block_first_reads.size()) ? block_first_reads[block] : NO_READ;
  endfunction

  // Final read of a block whose reads have all been checked
  function automatic longint final_edge(int block);
    return (block < blocks_read) ? block_starts[block] + FINAL_READ : NO_READ;
  endfunction

  function automatic void clear_reads();
    clear_accesses();
    block_starts.delete();
    block_first_reads.delete();
    block_first_words.delete();
    read_cursor.delete();
    blocks_read = 0;
  endfunction

  // Lane of a window SRAM, or -1 unless its path ends in u_laneN.u_sram.u_ram. A flattened
  // netlist names the instance with other separators and a prefix, such as
  // \u_u_lane0.u_sram.u_ram, so every other character becomes a dot and the prefix is left.
  function automatic int lane_of(string sram);
    string path;
    string tail;
    byte   c;
    path = sram;
    for (int i = 0; i < path.len(); i++) begin
      c = path.getc(i);
      if (!((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9") || c == "_"))
        path.putc(i, ".");
    end
    while (path.len() > 0 && path.getc(path.len() - 1) == ".")
      path = path.substr(0, path.len() - 2);
    for (int lane = 0; lane < SPEC_WINDOW_SRAMS; lane++) begin
      tail = $sformatf("u_lane%0d.u_sram.u_ram", lane);
      if (path.len() >= tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail)
        return lane;
    end
    return -1;
  endfunction

  // Patch origin of one vector in one window, in window columns and rows
  function automatic int displaced(logic [10:0] component, int frame, int phase);
    int product;
    int magnitude;
    product   = int'(signed'(component)) * (16 * (frame - 1) - phase);
    magnitude = (((product < 0) ? -product : product) + 16) >> 5;
    return ((product < 0) ? -magnitude : magnitude) >>> 1;
  endfunction

  function automatic void origin_of(int block, int frame, bit bg, output int x0, output int y0);
    logic [63:0] packet;
    packet = packets[block_packet[block]];
    x0 = (8 * int'(packet[61:53]) - 1 + displaced(bg ? packet[21:11] : packet[43:33], frame, block_phase[block])) & 127;
    y0 = (8 * int'(packet[52:44]) - 1 + displaced(bg ? packet[10:0] : packet[32:22], frame, block_phase[block])) & 63;
  endfunction

  // Slot 0 of the next block. A window that reads in two cycles running made its
  // first-word read in the first, and every window makes the main read at once.
  function automatic bit find_start(longint now);
    longint start;
    longint first;
    longint lane_first;
    longint lane_start;
    int     next;
    string  starts;
    bit     split;
    start  = NO_READ;
    first  = NO_READ;
    starts = "";
    split  = 0;
    if (sram_reads.num() == 0)
      return 0;
    foreach (sram_reads[sram]) begin
      next = cursor_of(sram);
      if (next >= sram_reads[sram].size())
        return 0;
      lane_first = read_at(sram, next);
      if (now <= lane_first)
        return 0;
      lane_start = (next + 1 < sram_reads[sram].size() && read_at(sram, next + 1) == lane_first + 1)
                   ? lane_first + 1 : lane_first;
      if (start == NO_READ) begin
        start = lane_start;
        first = lane_first;
      end else begin
        split = split || (lane_start != start);
        if (lane_first < first)
          first = lane_first;
      end
      starts = {starts, $sformatf(" %0d", lane_start)};
    end
    if (split)
      fail($sformatf("block %0d: the window SRAMs make the main read of slot 0 at different edges (%s)",
                     block_starts.size(), starts.substr(1, starts.len() - 1)));
    block_starts.push_back(start);
    block_first_reads.push_back(first);
    return 1;
  endfunction

  // Every read of a block in every window against the slot schedule and the word map:
  // a first-word read in the slot's first cycle only for a straddled row, the main read in
  // the second, none in the third
  function automatic void check_block_reads(int block);
    longint     start;
    longint     last;
    longint     main_edge;
    longint     seen;
    int         lane;
    int         next;
    int         x0;
    int         y0;
    int         row;
    int         first_words;
    bit         bg;
    bit         straddle;
    bit         wrong;
    logic [7:0] word;
    string      slot;

    start = block_starts[block];
    last  = start + FINAL_READ;
    first_words = 0;
    foreach (sram_reads[sram]) begin
      lane  = lane_of(sram);
      next  = cursor_of(sram);
      wrong = 0;
      for (int k = 0; k < SLOTS && !wrong; k++) begin
        bg  = (k >= PATCH_ROWS);
        row = bg ? k - PATCH_ROWS : k;
        main_edge = start + slot_offset(k);
        slot = $sformatf("block %0d, %s, slot %0d (%s row %0d)", block, sram, k, bg ? "bg" : "fg", row);

        // An SRAM outside the lanes is held to the timing alone
        if (lane >= 0) begin
          origin_of(block, lane, bg, x0, y0);
          straddle = (x0 & 31) >= STRADDLE_COLUMN;
          word     = {6'((y0 + row) & 63), 2'(x0 >> 5)};
        end else begin
          straddle = (next < sram_reads[sram].size() && read_at(sram, next) == main_edge - 1);
          word     = 'x;
        end

        if (straddle) begin
          seen = (next < sram_reads[sram].size()) ? read_at(sram, next) : NO_READ;
          if (seen != main_edge - 1) begin
            fail($sformatf("%s: no first-word read at edge %0d, %s", slot, main_edge - 1,
                           (seen == NO_READ) ? "no read follows" : $sformatf("next read at edge %0d", seen)));
            wrong = 1;
          end else if (lane >= 0 && sram_reads[sram][next].addr !== word) begin
            fail($sformatf("%s: first-word read of word %02h, expected %02h", slot, sram_reads[sram][next].addr, word));
            wrong = 1;
          end
          next++;
          first_words++;
          word[1:0] = word[1:0] + 2'd1;
        end

        seen = (next < sram_reads[sram].size()) ? read_at(sram, next) : NO_READ;
        if (!wrong && seen != main_edge) begin
          fail($sformatf("%s: no main read at edge %0d, %s", slot, main_edge,
                         (seen == NO_READ) ? "no read follows" : $sformatf("next read at edge %0d", seen)));
          wrong = 1;
        end else if (!wrong && lane >= 0 && sram_reads[sram][next].addr !== word) begin
          fail($sformatf("%s: main read of word %02h, expected %02h", slot, sram_reads[sram][next].addr, word));
          wrong = 1;
        end
        next++;
      end

      // Reads left up to the final read are outside the schedule
      if (wrong)
        next = cursor_of(sram);
      while (next < sram_reads[sram].size() && read_at(sram, next) <= last) begin
        if (!wrong) begin
          fail($sformatf("block %0d, %s: read at edge %0d outside the slot schedule", block, sram, read_at(sram, next)));
          wrong = 1;
        end
        next++;
      end
      read_cursor[sram] = next;
    end
    block_first_words.push_back(first_words);
  endfunction

  // Blocks are taken from the record once their final read has been made
  function automatic void parse_reads(longint now);
    while (1) begin
      if (blocks_read < block_starts.size()) begin
        if (now < block_starts[blocks_read] + FINAL_READ)
          return;
        check_block_reads(blocks_read);
        blocks_read++;
      end else if (block_starts.size() >= block_count || !find_start(now)) begin
        return;
      end
    end
  endfunction

  function automatic void check_reads();
    bit lanes[int];
    int lane;
    int left;
    if (sram_reads.num() != SPEC_WINDOW_SRAMS)
      fail($sformatf("%0d window SRAMs were read, expected %0d", sram_reads.num(), SPEC_WINDOW_SRAMS));
    foreach (sram_reads[sram]) begin
      lane = lane_of(sram);
      if (lane < 0)
        fail($sformatf("%s is not a window SRAM at u_laneN.u_sram.u_ram", sram));
      else if (lanes.exists(lane))
        fail($sformatf("lane %0d has more than one window SRAM", lane));
      lanes[lane] = 1;
      left = sram_reads[sram].size() - cursor_of(sram);
      if (left > 0)
        fail($sformatf("%s made %0d reads beyond the slot schedules of %0d blocks", sram, left, block_count));
    end
    if (blocks_read != block_count)
      fail($sformatf("the reads of %0d blocks were found, expected %0d", blocks_read, block_count));

    // Blocks start at most once every T cycles
    for (int block = 1; block < blocks_read; block++)
      if (start_edge(block) - start_edge(block - 1) < SPEC_BLOCK_CYCLES)
        fail($sformatf("blocks %0d and %0d started less than %0d cycles apart", block - 1, block, SPEC_BLOCK_CYCLES));
  endfunction

  // Reads of a block begin after its packet and after the mark of its barrier
  function automatic void check_read_order();
    longint first_read;
    int     barrier;
    for (int block = 0; block < block_count; block++) begin
      first_read = first_read_edge(block);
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
  // Write record and barriers
  // ----------------------------------------------------------------

  // Write edge of each beat, from the order of the writes in each window
  function automatic void match_writes();
    int lane;
    int beat;
    beat_written.delete();
    foreach (sram_writes[sram]) begin
      lane = lane_of(sram);
      if (lane < 0) begin
        if (!sram_reads.exists(sram))
          fail($sformatf("%s is not a window SRAM at u_laneN.u_sram.u_ram", sram));
        continue;
      end
      for (int j = 0; j < sram_writes[sram].size(); j++) begin
        if (j >= accepted_beats[lane].size()) begin
          fail($sformatf("%s made %0d writes for %0d beats to window %0d", sram, sram_writes[sram].size(),
                         accepted_beats[lane].size(), lane));
          break;
        end
        beat = accepted_beats[lane][j];
        if (sram_writes[sram][j].addr !== beats[beat].addr || sram_writes[sram][j].data !== beats[beat].data) begin
          fail($sformatf("%s write %0d at edge %0d is not beat %0d (word %02h, expected %02h)", sram, j,
                         time_to_edge(sram_writes[sram][j].stamp), beat, sram_writes[sram][j].addr, beats[beat].addr));
          break;
        end
        beat_written[beat] = time_to_edge(sram_writes[sram][j].stamp);
      end
    end
    for (int frame = 0; frame < 4; frame++)
      for (int j = 0; j < accepted_beats[frame].size(); j++)
        if (!beat_written.exists(accepted_beats[frame][j])) begin
          fail($sformatf("beat %0d to window %0d was accepted and never written", accepted_beats[frame][j], frame));
          break;
        end
  endfunction

  // Interface section 7.1, on the write edges: the beats up to mark k are written before
  // the first read of any block behind barrier packet k, and the beats behind mark k after
  // the final read of every block ahead of it
  function automatic void check_barriers();
    longint latest;
    int     latest_beat;
    longint mark_latest[int];
    int     mark_latest_beat[int];
    longint ahead_final[int];
    int     ahead_block[int];
    bit     reported[int];
    int     barrier;
    longint before_read;
    longint after_read;

    match_writes();
    before_read = EDGE_LIMIT;
    after_read  = EDGE_LIMIT;

    latest      = NO_READ;
    latest_beat = -1;
    for (int i = 0; i < fill_next; i++) begin
      if (beat_written.exists(i) && beat_written[i] > latest) begin
        latest      = beat_written[i];
        latest_beat = i;
      end
      if (beats[i].last) begin
        mark_latest[marks_before[i] + 1]      = latest;
        mark_latest_beat[marks_before[i] + 1] = latest_beat;
      end
    end
    for (int block = 0; block < blocks_read; block++) begin
      barrier = barriers_ahead[block];
      if (barrier > 0 && mark_latest.exists(barrier) && first_read_edge(block) - mark_latest[barrier] < before_read)
        before_read = first_read_edge(block) - mark_latest[barrier];
      if (barrier > 0 && mark_latest.exists(barrier) && !reported.exists(barrier)
          && mark_latest[barrier] >= first_read_edge(block)) begin
        fail($sformatf("block %0d behind barrier %0d was read at edge %0d, before beat %0d up to mark %0d was written at edge %0d",
                       block, barrier, first_read_edge(block), mark_latest_beat[barrier], barrier, mark_latest[barrier]));
        reported[barrier] = 1;
      end
      for (int k = barrier + 1; k <= barrier_count; k++)
        if (!ahead_final.exists(k) || final_edge(block) > ahead_final[k]) begin
          ahead_final[k] = final_edge(block);
          ahead_block[k] = block;
        end
    end

    reported.delete();
    for (int i = 0; i < fill_next; i++) begin
      barrier = marks_before[i];
      if (barrier > 0 && beat_written.exists(i) && ahead_final.exists(barrier) && beat_written[i] - ahead_final[barrier] < after_read)
        after_read = beat_written[i] - ahead_final[barrier];
      if (barrier > 0 && beat_written.exists(i) && ahead_final.exists(barrier) && !reported.exists(barrier)
          && beat_written[i] <= ahead_final[barrier]) begin
        fail($sformatf("beat %0d behind mark %0d was written at edge %0d, by the final read of block %0d ahead of barrier packet %0d at edge %0d",
                       i, barrier, beat_written[i], ahead_block[barrier], barrier, ahead_final[barrier]));
        reported[barrier] = 1;
      end
    end

    // Closest approach to each rule, which shows whether a run pressed on the barriers
    if (before_read < EDGE_LIMIT)
      $display("barriers: the beats up to a mark were written %0d cycles before the first read behind it at the least",
               before_read);
    if (after_read < EDGE_LIMIT)
      $display("barriers: a beat behind a mark was written %0d cycles after the final read ahead of it at the least",
               after_read);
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
    for (int i = 0; i < HOLDS; i++)
      if (case_list[case_of(index)] == "pace" && index - case_first_result[case_of(index)] == HOLD_RESULTS[i])
        hold_left = HOLD_CYCLES[i];

    final_read = final_edge(index);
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
    int owner;
    if (results_done >= results.size()) begin
      fail($sformatf("extra result %h after all %0d expected", seen_res_data, results.size()));
    end else if (seen_res_data !== results[results_done]) begin
      owner = case_of(results_done);
      fail($sformatf("case %s block %0d: label %b, expected %b; result %h, expected %h",
                     case_list[owner], results_done - case_first_result[owner], seen_res_data[1:0],
                     results[results_done][1:0], seen_res_data, results[results_done]));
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
      start = start_edge(block);
      if (start < 0)
        return;
      starts_checked++;

      // Room for block b needs result b - 3 taken
      if (block >= RESULT_ENTRIES && (take_edges.size() < block - RESULT_ENTRIES + 1
                                      || take_edges[block - RESULT_ENTRIES] >= start)) begin
        fail($sformatf("block %0d started at edge %0d before result %0d left the output buffer",
                       block, start, block - RESULT_ENTRIES));
        continue;
      end

      previous = (block > 0) ? start_edge(block - 1) : 0;
      index    = block_packet[block];
      accepted = block_edges[block];
      barrier  = barriers_ahead[block];

      // Room in the output buffer
      if (block >= RESULT_ENTRIES && index > 0 && packets[index - 1][63:62] == 2'b00 && accepted <= previous
          && start > previous + SPEC_BLOCK_CYCLES) begin
        delay = int'(start - take_edges[block - RESULT_ENTRIES]);
        room_starts++;
        if (room_starts == 1) begin
          room_delay       = delay;
          room_delay_block = block;
        end else if (delay != room_delay) begin
          fail($sformatf("block %0d started %0d cycles after room was made for it, block %0d after %0d",
                         block, delay, room_delay_block, room_delay));
        end
      end

      // Packet into an empty FIFO, all else ready. With two barriers or more after the block
      // before, the beats up to the mark may still be held for that block's final read.
      head_waits = (block > 0 && accepted < previous + SPEC_BLOCK_CYCLES)
                   || (index > 0 && (packets[index - 1][63:62] == 2'b10
                                     || packet_edges[index - 1] + SPEC_BLOCK_CYCLES > accepted))
                   || (block >= RESULT_ENTRIES && take_edges[block - RESULT_ENTRIES] >= accepted)
                   || (barrier > 0 && (mark_edges.size() < barrier
                                       || mark_edges[barrier - 1] + SPEC_BLOCK_CYCLES > accepted))
                   || (block > 0 && barriers_ahead[block - 1] < barrier - 1);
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
    if (!traffic_on || gap(fill_gap_percent) || held_by_case(fill_next, 0))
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
    if (!traffic_on || gap(vec_gap_percent) || held_by_case(vec_next, 1))
      return 0;
    block = (packets[vec_next][63:62] == 2'b00);

    // Fill stream first: a barrier packet waits for its mark
    if (test_name == "barriers" && order == "mark_first" && packets[vec_next][63:62] == 2'b10) begin
      barrier = barrier_edges.size();
      if (mark_edges.size() <= barrier || now + 1 < mark_edges[barrier] + ORDER_DELAY)
        return 0;
    end

    // Pace blocks before the reset so that packets are left to hold vec_valid high through it
    if (test_name == "reset" && !rerun && block && blocks_taken - results_done >= RESULT_ENTRIES + 1)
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
    if (hold_left > 0) begin
      res_ready = 0;
      hold_left--;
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
    hold_left      = 0;
    for (int frame = 0; frame < 4; frame++)
      accepted_beats[frame].delete();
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

  // A timed pass is placed against the final read of block 1, which is scheduled from
  // block 0 while block 1 has not started. The first pass uses the newest block.
  task automatic start_mid_reset(longint now);
    int     reference;
    longint final_read;
    string  kind;
    $display("reset %0d: rst_n falls before edge %0d; %0d results taken, %0d blocks pending, %0d blocks started",
             reset_pass, now + 1, results_done, blocks_taken - results_done, block_starts.size());
    reference = (reset_pass > 0) ? 1 : block_starts.size() - 1;
    if (reference >= 0) begin
      if (start_edge(reference) >= 0) begin
        final_read = start_edge(reference) + FINAL_READ;
        kind       = "made";
      end else begin
        final_read = start_edge(0) + SPEC_BLOCK_CYCLES + FINAL_READ;
        kind       = "planned";
      end
      $display("reset %0d: R + 3 at edge %0d, %0d cycles from the %s final read of block %0d", reset_pass, now + 4,
               now + 4 - final_read, kind, reference);
    end
    in_reset         = 1;
    reset_hold       = 1;
    traffic_on       = 0;
    handshake_checks = 0;
    reset_edge       = now + 1;
    move_reset(1'b0);
  endtask

  // The first pass resets at a random point with results delivered. The timed passes hold
  // res_ready low and place the edge R + 3 at a set offset from the slot-0 main read of the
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

    anchor = start_edge(0);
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
    else
      parse_reads(now);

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
      fill_case_at[now + 1]    = case_of_beat(fill_next);
    end

    if (fill_moving) begin
      if (beats[fill_next].last)
        mark_edges.push_back(now + 1);
      accepted_beats[beats[fill_next].frame].push_back(fill_next);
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
          if (start_edge(RESULT_ENTRIES - 1) < 0 || start_edge(RESULT_ENTRIES) != NO_READ)
            fail($sformatf("with res_ready low, exactly %0d blocks must start and fill the output buffer",
                           RESULT_ENTRIES));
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

  // Cycles from the first to the final read of each block of a case
  function automatic bit read_spans(int owner, ref bit reading[longint]);
    int first;
    int last;
    case_blocks(owner, first, last);
    for (int block = first; block <= last; block++) begin
      if (first_read_edge(block) < 0 || final_edge(block) < 0) begin
        fail($sformatf("%s: the reads of every block are needed for the fill rate", case_list[owner]));
        return 0;
      end
      for (longint e = first_read_edge(block); e <= final_edge(block); e++)
        reading[e] = 1;
    end
    return 1;
  endfunction

  // The window is free for writes in the cycles of a read span in which its SRAM is not read
  function automatic void report_single_window();
    int     owner;
    int     first;
    int     last;
    longint start;
    int     reading_offered, reading_taken;
    int     other_offered, other_taken;
    int     stalls;
    int     busy;
    bit     reading[longint];
    real    reading_rate, other_rate, free_rate;

    owner = case_index("one_lane");
    case_blocks(owner, first, last);
    if (!read_spans(owner, reading))
      return;
    busy = 0;
    foreach (sram_reads[sram])
      if (lane_of(sram) == 0)
        for (int i = 0; i < sram_reads[sram].size(); i++)
          busy += reading.exists(read_at(sram, i));
    free_rate = 1.0 - real'(busy) / real'(reading.num());

    start = first_read_edge(first);
    reading_offered = 0; reading_taken = 0;
    other_offered = 0; other_taken = 0;
    stalls = 0;
    foreach (fill_offered_at[e]) begin
      if (fill_case_at[e] != owner)
        continue;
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
    $display("one_lane: %0.3f beats a cycle while the window is read (%0d cycles, %0.3f of them free), %0.3f otherwise (%0d cycles)",
             reading_rate, reading_offered, free_rate, other_rate, other_offered);
    $display("one_lane: fill_ready low in %0d cycles with a beat waiting", stalls);
    if (stalls == 0)
      fail("fill_ready never fell with every beat going to one window");
    if (reading_rate < free_rate - 0.10 || reading_rate > free_rate + 0.15)
      fail($sformatf("%0.3f beats a cycle while the window is read, expected about %0.3f", reading_rate, free_rate));
    if (other_rate < 0.85)
      fail($sformatf("%0.3f beats a cycle between reads, expected about 1", other_rate));
  endfunction

  // Worst case: every row of both vectors straddles in all four windows, with a row sweep
  // of fill in the rotation order offered in every cycle in which blocks are read
  function automatic void report_straddle();
    int  owner;
    int  first;
    int  last;
    int  offered;
    int  taken;
    bit  reading[longint];
    real block_cycles;
    real fill_rate;

    owner = case_index("straddle");
    case_blocks(owner, first, last);
    if (!read_spans(owner, reading))
      return;
    for (int block = first; block <= last; block++)
      if (block_first_words[block] != SLOTS * SPEC_WINDOW_SRAMS) begin
        fail($sformatf("straddle: block %0d makes %0d first-word reads, so not every row straddles",
                       block, block_first_words[block]));
        return;
      end

    offered = 0;
    taken   = 0;
    foreach (reading[e])
      if (fill_offered_at.exists(e) && fill_case_at[e] == owner) begin
        offered++;
        taken += fill_taken_at[e];
      end
    if (offered != reading.num() || last - first < 2) begin
      fail($sformatf("straddle: a beat was offered in %0d of the %0d cycles of block reads", offered, reading.num()));
      return;
    end

    block_cycles = real'(appear_edges[last] - appear_edges[first]) / real'(last - first);
    fill_rate    = real'(taken) / real'(offered);
    $display("straddle: %0d blocks, %0d beats taken in %0d cycles of block reads", last - first + 1, taken, offered);
    $display("FIGURE straddle_block_cycles %0.3f", block_cycles);
    $display("FIGURE straddle_fill_beats_per_cycle %0.4f", fill_rate);
    if (block_cycles > real'(SPEC_BLOCK_CYCLES))
      fail($sformatf("straddle: %0.3f cycles a block, more than %0d", block_cycles, SPEC_BLOCK_CYCLES));
    if (fill_rate < STRADDLE_FILL_MIN)
      fail($sformatf("straddle: %0.4f beats a cycle while blocks are read, less than %0.4f", fill_rate, STRADDLE_FILL_MIN));
  endfunction

  // Neither a short hold nor the barrier after every block may delay a block. After a
  // long hold the third block behind the held result must wait for room.
  function automatic void report_pace();
    int     owner;
    int     first;
    int     last;
    int     index;
    int     held[int];
    longint gap;

    owner = case_index("pace");
    case_blocks(owner, first, last);
    for (int i = 0; i < HOLDS; i++) begin
      index = first + HOLD_RESULTS[i];
      if (take_edges[index] != appear_edges[index] + HOLD_CYCLES[i] + 1)
        fail($sformatf("pace: result %0d was taken %0d cycles after it came, res_ready was to be low for %0d",
                       index, take_edges[index] - appear_edges[index], HOLD_CYCLES[i]));
      if (HOLD_CYCLES[i] > HOLD_FREE)
        held[index + RESULT_ENTRIES] = HOLD_CYCLES[i];
    end
    for (int block = first + 1; block <= last; block++) begin
      gap = start_edge(block) - start_edge(block - 1);
      if (held.exists(block) && gap <= SPEC_BLOCK_CYCLES)
        fail($sformatf("pace: block %0d started %0d cycles after block %0d, with %0d results in the output buffer and in flight",
                       block, gap, block - 1, RESULT_ENTRIES));
      else if (!held.exists(block) && gap != SPEC_BLOCK_CYCLES)
        fail($sformatf("pace: block %0d started %0d cycles after block %0d, expected %0d",
                       block, gap, block - 1, SPEC_BLOCK_CYCLES));
    end
    $display("pace: blocks %0d to %0d start every %0d cycles after holds of %0d, %0d and %0d cycles, and %0d wait for room",
             first, last, SPEC_BLOCK_CYCLES, HOLD_CYCLES[0], HOLD_CYCLES[1], HOLD_CYCLES[2], held.num());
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
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases/";
    if (case_dir.len() > 0 && case_dir.getc(case_dir.len() - 1) != "/")
      case_dir = {case_dir, "/"};
    void'($urandom(seed));

    period_ps = int'(period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    period_ns = high_ns + low_ns;
    $display("test %s, seed %0d, clock %0.3f ns, FILTER_COLS %0d", test_name, seed, period_ns, FILTER_COLS);

    // Sizing against the block timing table, whose slot schedule is built at FILTER_COLS 4 only
    if (FILTER_COLS != 4)
      abort_run($sformatf("FILTER_COLS %0d has no slot schedule", FILTER_COLS));
    if (LATENCY != SPEC_LATENCY)
      fail($sformatf("occ_pkg LATENCY is %0d, the timing table gives %0d", LATENCY, SPEC_LATENCY));
    if (BLOCK_CYCLES != SPEC_BLOCK_CYCLES)
      fail($sformatf("occ_pkg BLOCK_CYCLES is %0d, the timing table gives %0d", BLOCK_CYCLES, SPEC_BLOCK_CYCLES));

    // Test selection
    case (test_name)
      "workload", "range", "fifo":
        case_list.push_back(test_name);
      "one_lane": begin
        case_list.push_back("one_lane");
        case_list.push_back("straddle");
      end
      "config": begin
        case_list.push_back("config");
        case_list.push_back("pace");
      end
      "filter": begin
        case_list.push_back("filter");
        case_list.push_back("rows");
      end
      "classify": begin
        case_list.push_back("classify");
        case_list.push_back("tie");
      end
      "backpressure", "random": begin
        case_list.push_back(test_name);
        random_ready     = 1;
        fill_gap_percent = 25;
        vec_gap_percent  = 25;
      end
      "barriers": begin
        case_list.push_back("barriers");
        case_list.push_back("fence");
        if (order != "packet_first" && order != "mark_first")
          abort_run($sformatf("barriers needs +order=packet_first or +order=mark_first, not '%s'", order));
      end
      "reset": begin
        case_list.push_back("reset");
        random_ready        = 1;
        reset_after_results = 3 + $urandom_range(2);
        reset_offsets[0]    = SPEC_BLOCK_CYCLES - 3;
        reset_offsets[1]    = SPEC_BLOCK_CYCLES + 1;
        reset_offsets[2]    = SPEC_BLOCK_CYCLES + slot_offset(PATCH_ROWS);
        for (int i = 3; i < TIMED_RESETS; i++)
          reset_offsets[i] = SPEC_BLOCK_CYCLES + FINAL_READ + i - 2;
      end
      default:
        abort_run($sformatf("unknown test '%s'", test_name));
    endcase
    foreach (case_list[c])
      load_case(case_list[c]);
    index_blocks();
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
    check_barriers();
    if (test_name == "workload")
      report_throughput();
    if (test_name == "one_lane") begin
      report_single_window();
      report_straddle();
    end
    if (test_name == "config")
      report_pace();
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
