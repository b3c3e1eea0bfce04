// ==================================================================
// port_timing_tb.sv   Port timing figures of kalonji_occ
// ==================================================================

`timescale 1ns/1ps

module port_timing_tb;

  import occ_pkg::*;

  localparam int     RESET_EDGES   = 3;
  localparam int     WAIT_LIMIT    = 20000;
  localparam longint EDGE_LIMIT    = 2000000;
  localparam int     SETTLE_EDGES  = 200;
  localparam int     QUEUED_BLOCKS = 30;
  localparam int     HOLD_LIMIT    = 300;
  localparam int     CONFIG_BLOCKS = 12;
  localparam int     SWEEP_GROUPS  = 12;
  localparam int     STEADY_GROUP  = 4;
  localparam int     ROOM_BLOCKS   = 6;
  localparam int     BEHIND_BEATS  = 40;
  localparam int     HEAD_PACKETS  = 100;
  localparam int     IGNORED_INDEX = 63;
  localparam int     KINDS         = 5;

  localparam logic [1:0] PKT_RESERVED = 2'b11;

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

  // Rising edge k at k - 0.5 ns
  always #0.5 clk = ~clk;

  longint edge_count = 0;

  always @(posedge clk)
    edge_count++;

  // Internal registers, under these names in every release
  logic       issue_seen;
  logic       pass_seen;
  logic       enter_seen;
  logic [3:0] lane_enable;
  logic [3:0] lane_write;

  assign issue_seen  = dut.u_sched.issue;
  assign pass_seen   = dut.u_sched.barrier_release;
  assign enter_seen  = dut.u_res_out.result_valid;
  assign lane_enable = {dut.u_lane3.sram_enable, dut.u_lane2.sram_enable,
                        dut.u_lane1.sram_enable, dut.u_lane0.sram_enable};
  assign lane_write  = {dut.u_lane3.sram_write, dut.u_lane2.sram_write,
                        dut.u_lane1.sram_write, dut.u_lane0.sram_write};

  // ================================================================
  // Streams and records
  // ================================================================

  typedef struct packed {
    logic [1:0]   frame;
    logic [7:0]   addr;
    logic         last;
    logic [255:0] data;
  } beat_t;

  typedef longint values_t[$];

  string  case_name;
  longint now = 0;

  beat_t       fill_queue[$];
  logic [63:0] vec_queue[$];

  logic         seen_fill_ready = 1'b0;
  logic         seen_vec_ready = 1'b0;
  logic         seen_res_valid = 1'b0;
  logic [103:0] seen_res_data;
  logic         last_res_valid = 1'b0;
  bit           fill_moving;
  bit           vec_moving;
  bit           res_moving;

  // Edges of transfers and of internal events since the last reset
  longint       fill_edges[$];
  bit           fill_marks[$];
  int           fill_frames[$];
  longint       vec_edges[$];
  longint       take_edges[$];
  longint       appear_edges[$];
  logic [103:0] appear_data[$];
  longint       issue_edges[$];
  longint       enter_edges[$];
  longint       pass_edges[$];
  longint       read_edges[$];
  longint       write_edges[4][$];

  // Port levels after each edge, kept only for the reset case
  bit   port_log;
  logic rst_log[longint];
  logic fill_ready_log[longint];
  logic vec_ready_log[longint];
  logic res_valid_log[longint];

  function automatic void clear_records();
    fill_edges.delete();
    fill_marks.delete();
    fill_frames.delete();
    vec_edges.delete();
    take_edges.delete();
    appear_edges.delete();
    appear_data.delete();
    issue_edges.delete();
    enter_edges.delete();
    pass_edges.delete();
    read_edges.delete();
    for (int lane = 0; lane < 4; lane++)
      write_edges[lane].delete();
  endfunction

  // One clock cycle: the transfers of the coming edge, the events of
  // that edge, then the stream inputs for the edge after it. Inputs
  // change only at the falling edge, and every wait goes through here.
  task automatic cycle();
    bit read;

    fill_moving = fill_valid && seen_fill_ready;
    vec_moving  = vec_valid && seen_vec_ready;
    res_moving  = res_ready && seen_res_valid;
    if (fill_moving) begin
      fill_edges.push_back(now + 1);
      fill_marks.push_back(fill_last);
      fill_frames.push_back(int'(fill_frame));
      void'(fill_queue.pop_front());
    end
    if (vec_moving) begin
      vec_edges.push_back(now + 1);
      void'(vec_queue.pop_front());
    end
    if (res_moving)
      take_edges.push_back(now + 1);
    if (port_log)
      rst_log[now + 1] = rst_n;

    @(negedge clk);
    now = edge_count;
    seen_fill_ready = fill_ready;
    seen_vec_ready  = vec_ready;
    seen_res_valid  = res_valid;
    seen_res_data   = res_data;

    if (port_log) begin
      fill_ready_log[now] = seen_fill_ready;
      vec_ready_log[now]  = seen_vec_ready;
      res_valid_log[now]  = seen_res_valid;
    end

    // New result at the port
    if (seen_res_valid === 1'b1 && (last_res_valid !== 1'b1 || res_moving)) begin
      appear_edges.push_back(now);
      appear_data.push_back(seen_res_data);
    end
    last_res_valid = seen_res_valid;

    if (issue_seen === 1'b1)
      issue_edges.push_back(now);
    if (pass_seen === 1'b1)
      pass_edges.push_back(now);
    if (enter_seen === 1'b1)
      enter_edges.push_back(now + 1);

    // SRAM accesses sampled at the next edge
    read = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lane_enable[lane] === 1'b1) begin
        if (lane_write[lane] === 1'b1)
          write_edges[lane].push_back(now + 1);
        else
          read = 1;
      end
    if (read)
      read_edges.push_back(now + 1);

    // Stream inputs
    if (!fill_valid || fill_moving) begin
      fill_valid = fill_queue.size() > 0;
      {fill_frame, fill_addr, fill_last, fill_data} = fill_valid ? fill_queue[0] : '0;
    end
    if (!vec_valid || vec_moving) begin
      vec_valid = vec_queue.size() > 0;
      vec_data  = vec_valid ? vec_queue[0] : '0;
    end

    if (now > EDGE_LIMIT)
      $fatal(1, "port-timing: case %s ran past %0d edges", case_name, EDGE_LIMIT);
  endtask

  function automatic void check_wait(longint since, string what);
    if (now - since > WAIT_LIMIT)
      $fatal(1, "port-timing: case %s: time-out at edge %0d waiting for %s", case_name, now, what);
  endfunction

  task automatic wait_results(int count);
    longint since = now;
    while (appear_edges.size() < count) begin
      cycle();
      check_wait(since, $sformatf("result %0d", count - 1));
    end
  endtask

  task automatic wait_issues(int count);
    longint since = now;
    while (issue_edges.size() < count) begin
      cycle();
      check_wait(since, $sformatf("issue of block %0d", count - 1));
    end
  endtask

  task automatic wait_sent();
    longint since = now;
    while (fill_queue.size() > 0 || vec_queue.size() > 0) begin
      cycle();
      check_wait(since, "the streams to drain");
    end
  endtask

  // Minimum reset, then every port open
  task automatic reset_design();
    longint since;
    if (fill_queue.size() > 0 || vec_queue.size() > 0)
      $fatal(1, "port-timing: case %s: reset with %0d beats and %0d packets unsent",
             case_name, fill_queue.size(), vec_queue.size());
    res_ready = 0;
    rst_n = 0;
    repeat (RESET_EDGES) cycle();
    rst_n = 1;
    since = now;
    while (seen_fill_ready !== 1'b1 || seen_vec_ready !== 1'b1) begin
      cycle();
      check_wait(since, "the ports to open after reset");
    end
    clear_records();
    res_ready = 1;
  endtask

  // ================================================================
  // Packets and beats
  // ================================================================

  function automatic logic [7:0] pixel(int frame, int x, int y);
    return 8'(x * 3 + y * 7 + frame * 45 + (x * y) / 5);
  endfunction

  // Beats carry the window pattern, so rewriting a word leaves it unchanged
  function automatic beat_t window_beat(int frame, int addr, bit last);
    beat_t beat;
    beat.frame = 2'(frame);
    beat.addr  = 8'(addr);
    beat.last  = last;
    for (int i = 0; i < 32; i++)
      beat.data[8 * i +: 8] = pixel(frame, 32 * (addr % 4) + i, addr / 4);
    return beat;
  endfunction

  function automatic logic [63:0] block(int bx, int by, int fg_x, int fg_y, int bg_x, int bg_y);
    block_packet_t packet;
    packet.kind = PKT_BLOCK;
    packet.bx   = 9'(bx);
    packet.by   = 9'(by);
    packet.fg_x = 11'(fg_x);
    packet.fg_y = 11'(fg_y);
    packet.bg_x = 11'(bg_x);
    packet.bg_y = 11'(bg_y);
    return packet;
  endfunction

  function automatic logic [63:0] config_packet(int index, int value);
    return {PKT_CONFIG, 6'(index), 40'b0, 16'(value)};
  endfunction

  function automatic logic [63:0] barrier_packet();
    return {PKT_BARRIER, 62'b0};
  endfunction

  function automatic logic [63:0] reserved_packet();
    return {PKT_RESERVED, 62'b0};
  endfunction

  // Kinds of block: plain, every row straddled on release 1.7, half
  // samples, out of range, and far apart vectors that stay in range
  function automatic logic [63:0] kind_block(int kind);
    case (kind)
      0:       return block(5, 3, 0, 0, 0, 0);
      1:       return block(3, 2, 0, 0, 0, 0);
      2:       return block(10, 4, 6, -3, -10, 5);
      3:       return block(20, 6, 0, 0, 400, 0);
      default: return block(40, 8, 40, 12, -36, -20);
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0:       return "plain";
      1:       return "straddled";
      2:       return "half-sample";
      3:       return "out-of-range";
      default: return "far-vectors";
    endcase
  endfunction

  // Every word of the four windows, in the rotation order
  task automatic fill_windows();
    for (int addr = 0; addr < 256; addr++)
      for (int frame = 0; frame < 4; frame++)
        fill_queue.push_back(window_beat(frame, addr, 0));
    wait_sent();
    repeat (SETTLE_EDGES) cycle();
    for (int lane = 0; lane < 4; lane++)
      if (write_edges[lane].size() != 256)
        $fatal(1, "port-timing: window %0d took %0d writes of 256", lane, write_edges[lane].size());
  endtask

  // ================================================================
  // Figures
  // ================================================================

  function automatic string spread(values_t values, string what);
    longint low;
    longint high;
    if (values.size() == 0)
      $fatal(1, "port-timing: case %s: no values for %s", case_name, what);
    low  = values[0];
    high = values[0];
    foreach (values[i]) begin
      if (values[i] < low)
        low = values[i];
      if (values[i] > high)
        high = values[i];
    end
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d..%0d", low, high);
  endfunction

  function automatic string offset(longint value);
    return (value < 0) ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
  endfunction

  function automatic void figure(string name, string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  function automatic void figure_count(string name, longint value);
    figure(name, $sformatf("%0d", value));
  endfunction

  function automatic int reads_between(longint from, longint to);
    int count = 0;
    foreach (read_edges[i])
      count += (read_edges[i] > from && read_edges[i] <= to);
    return count;
  endfunction

  function automatic void need(int have, int count, string what);
    if (have < count)
      $fatal(1, "port-timing: case %s: %0d %s, %0d expected", case_name, have, what, count);
  endfunction

  // ================================================================
  // Output buffer wait
  // ================================================================

  // The queued blocks wait for the first result with res_ready low, and
  // E0 is the edge after which it is at the port. Result k is then
  // taken at edge E0 + 64k + hold, or at the first edge after it at
  // which it is at the port. A hold of 0 takes every result as soon as
  // it can.
  values_t base_issue;
  longint  base_end;
  longint  run_end;
  int      run_late;
  int      run_first_late;
  longint  run_delay;
  int      run_late_takes;
  values_t run_enter_offset;
  values_t run_take_after_enter;

  task automatic buffer_run(int hold);
    longint first;
    longint since;
    int     taken;
    reset_design();
    res_ready = 0;
    for (int b = 0; b < QUEUED_BLOCKS; b++)
      vec_queue.push_back(block(4 + b, 5, 0, 0, 0, 0));
    wait_results(1);
    first = appear_edges[0];

    since = now;
    while (take_edges.size() < QUEUED_BLOCKS) begin
      taken = take_edges.size();
      res_ready = seen_res_valid && (now + 1 >= first + BLOCK_CYCLES * taken + hold);
      cycle();
      check_wait(since, "the queued results");
    end
    res_ready = 1;
    repeat (SETTLE_EDGES) cycle();
    need(issue_edges.size(), QUEUED_BLOCKS, "blocks issued");
    need(enter_edges.size(), QUEUED_BLOCKS, "results into the output buffer");

    run_end        = enter_edges[QUEUED_BLOCKS - 1] - first;
    run_late       = 0;
    run_first_late = -1;
    run_delay      = 0;
    run_late_takes = 0;
    run_enter_offset.delete();
    run_take_after_enter.delete();
    if (hold == 0) begin
      base_issue.delete();
      foreach (issue_edges[b])
        base_issue.push_back(issue_edges[b] - first);
      base_end = run_end;
    end
    for (int b = 0; b < QUEUED_BLOCKS; b++) begin
      if (issue_edges[b] - first > base_issue[b]) begin
        run_late++;
        if (run_first_late < 0)
          run_first_late = b;
        if (issue_edges[b] - first - base_issue[b] > run_delay)
          run_delay = issue_edges[b] - first - base_issue[b];
      end
      if (b > 0 && take_edges[b] > first + BLOCK_CYCLES * b + hold)
        run_late_takes++;
      if (b > 0) begin
        run_enter_offset.push_back(enter_edges[b] - first - BLOCK_CYCLES * b);
        run_take_after_enter.push_back(take_edges[b] - enter_edges[b]);
      end
    end
    $display("buffer_wait: hold %0d, last result in the buffer at E0 + %0d, %0d blocks issued late by up to %0d, %0d takes late",
             hold, run_end, run_late, run_delay, run_late_takes);
  endtask

  task automatic report_late_run(string suffix);
    figure_count({"buffer_end_hold_", suffix}, run_end);
    figure_count({"buffer_late_blocks_", suffix}, run_late);
    figure_count({"buffer_first_late_", suffix}, run_first_late);
    figure_count({"buffer_issue_delay_", suffix}, run_delay);
  endtask

  task automatic case_buffer_wait();
    int hold;
    buffer_run(0);
    hold = 0;
    do begin
      hold++;
      buffer_run(hold);
    end while (run_late == 0 && run_end <= base_end && hold < HOLD_LIMIT);
    if (hold >= HOLD_LIMIT)
      $fatal(1, "port-timing: no block issued late up to a hold of %0d", HOLD_LIMIT);

    buffer_run(hold - 1);
    if (run_late != 0 || run_late_takes != 0)
      $fatal(1, "port-timing: the largest hold %0d did not repeat on time", hold - 1);
    figure_count("buffer_hold_max", hold - 1);
    figure_count("buffer_end_hold_0", base_end);
    figure_count("buffer_end_hold_max", run_end);
    figure("buffer_enter_offset_max", spread(run_enter_offset, "entering edges"));
    figure("buffer_take_after_enter_max", spread(run_take_after_enter, "takes"));
    buffer_run(hold);
    report_late_run("max_1");
    buffer_run(hold + 1);
    report_late_run("max_2");
  endtask

  // ================================================================
  // Config packet behind every block
  // ================================================================

  task automatic case_config_cost();
    values_t spacing;
    values_t latency;
    reset_design();
    for (int b = 0; b < CONFIG_BLOCKS; b++) begin
      vec_queue.push_back(block(4 + b, 5, 0, 0, 0, 0));
      vec_queue.push_back(config_packet(IGNORED_INDEX, 0));
    end
    wait_results(CONFIG_BLOCKS);
    need(issue_edges.size(), CONFIG_BLOCKS, "blocks issued");
    for (int b = 0; b < CONFIG_BLOCKS; b++) begin
      if (b > 0)
        spacing.push_back(appear_edges[b] - appear_edges[b - 1]);
      latency.push_back(appear_edges[b] - issue_edges[b]);
    end
    figure("config_result_spacing", spread(spacing, "result spacing"));
    figure("config_issue_to_result", spread(latency, "issue to result"));
  endtask

  // ================================================================
  // Row sweep
  // ================================================================

  // Block b sits at bx = b and reads window columns 8b - 1 to 8b + 9,
  // so blocks 4g to 4g + 3 read the 32-column groups g - 1, g and g + 1
  // (mod 4). Fill segment g rewrites group g + 1 in time for the blocks
  // behind barrier packet g, while the blocks ahead of it read only the
  // other three groups.
  task automatic case_sweep(bit barriers);
    values_t period;
    longint  mark_edges[$];
    string   prefix;
    int      group;
    int      stalls;
    longint  since;

    prefix = barriers ? "sweep_barrier" : "sweep_free";
    reset_design();
    for (int g = 0; g < SWEEP_GROUPS; g++) begin
      for (int b = 0; b < 4; b++)
        vec_queue.push_back(block(4 * g + b, 10, 0, 0, 0, 0));
      if (barriers)
        vec_queue.push_back(barrier_packet());
    end
    for (int segment = 1; segment <= SWEEP_GROUPS; segment++) begin
      group = (segment + 1) % 4;
      for (int y = 0; y < 64; y++)
        for (int frame = 0; frame < 4; frame++)
          fill_queue.push_back(window_beat(frame, 4 * y + group, barriers && y == 63 && frame == 3));
    end

    stalls = 0;
    since  = now;
    while (appear_edges.size() < 4 * SWEEP_GROUPS) begin
      if (fill_valid && !seen_fill_ready)
        stalls++;
      cycle();
      check_wait(since, "the sweep results");
    end
    wait_sent();
    repeat (SETTLE_EDGES) cycle();
    need(issue_edges.size(), 4 * SWEEP_GROUPS, "blocks issued");

    for (int g = STEADY_GROUP; g < SWEEP_GROUPS; g++)
      period.push_back(issue_edges[4 * g] - issue_edges[4 * g - 4]);
    figure({prefix, "_cycles_per_4"}, spread(period, "group periods"));
    $display("%s: fill_ready low in %0d cycles with a beat offered", prefix, stalls);

    if (barriers) begin
      foreach (fill_marks[i])
        if (fill_marks[i])
          mark_edges.push_back(fill_edges[i]);
      need(mark_edges.size(), SWEEP_GROUPS, "marks accepted");
      need(pass_edges.size(), SWEEP_GROUPS, "barrier packets passed");
      foreach (period[i])
        period[i] -= 4 * BLOCK_CYCLES;
      figure("sweep_barrier_cycles_per_barrier", spread(period, "barrier cost"));
      for (int g = STEADY_GROUP; g < STEADY_GROUP + 2; g++)
        $display("sweep_barrier: group %0d: issue of block %0d at I, mark %0d accepted at I%s, barrier %0d passed at I%s, block %0d issued at I%s",
                 g, 4 * g - 1, g, offset(mark_edges[g - 1] - issue_edges[4 * g - 1]),
                 g, offset(pass_edges[g - 1] - issue_edges[4 * g - 1]),
                 4 * g, offset(issue_edges[4 * g] - issue_edges[4 * g - 1]));
    end
  endtask

  // ================================================================
  // Two resets one edge apart
  // ================================================================

  function automatic longint first_edge(logic levels[longint], longint from, logic level);
    for (longint e = from; levels.exists(e); e++)
      if (levels[e] === level)
        return e;
    $fatal(1, "port-timing: case %s: no edge from %0d with level %b", case_name, from, level);
    return -1;
  endfunction

  task automatic case_reset_twice();
    logic [103:0] single_result;
    logic [103:0] phase_result;
    logic [103:0] twice_result;
    longint       r1;
    longint       f1;
    longint       r2;
    longint       f2;
    longint       rise;

    reset_design();
    vec_queue.push_back(kind_block(2));
    wait_results(1);
    single_result = appear_data[0];

    // A phase of its own, so that registers left over would show
    vec_queue.push_back(config_packet(REG_PHASE, 3));
    vec_queue.push_back(kind_block(2));
    wait_results(2);
    phase_result = appear_data[1];
    repeat (SETTLE_EDGES) cycle();

    port_log = 1;
    r1 = now + 1;
    rst_n = 0;
    repeat (RESET_EDGES) cycle();
    f1 = now + 1;
    rst_n = 1;
    cycle();
    r2 = now + 1;
    rst_n = 0;
    repeat (RESET_EDGES) cycle();
    f2 = now + 1;
    rst_n = 1;
    repeat (12) cycle();
    port_log = 0;

    for (longint e = r1; e <= f2 + 6; e++)
      $display("reset_twice: edge R%s: rst_n sampled %b, then fill_ready %b vec_ready %b res_valid %b",
               offset(e - r1), rst_log[e], fill_ready_log[e], vec_ready_log[e], res_valid_log[e]);

    rise = first_edge(fill_ready_log, f1, 1'b1);
    figure_count("reset_fill_ready_fall_r", first_edge(fill_ready_log, r1, 1'b0) - r1);
    figure_count("reset_fill_ready_rise_f", rise - f1);
    figure_count("reset_fill_ready_fall_r2", first_edge(fill_ready_log, rise, 1'b0) - r2);
    figure_count("reset_fill_ready_rise_f2", first_edge(fill_ready_log, f2, 1'b1) - f2);
    rise = first_edge(vec_ready_log, f1, 1'b1);
    figure_count("reset_vec_ready_fall_r", first_edge(vec_ready_log, r1, 1'b0) - r1);
    figure_count("reset_vec_ready_rise_f", rise - f1);
    figure_count("reset_vec_ready_fall_r2", first_edge(vec_ready_log, rise, 1'b0) - r2);
    figure_count("reset_vec_ready_rise_f2", first_edge(vec_ready_log, f2, 1'b1) - f2);
    for (longint e = r1; e <= f2 + 6; e++)
      if (res_valid_log[e] !== 1'b0)
        $fatal(1, "port-timing: res_valid %b after edge R%s", res_valid_log[e], offset(e - r1));

    clear_records();
    vec_queue.push_back(kind_block(2));
    wait_results(1);
    twice_result = appear_data[0];
    $display("reset_twice: result %h after one reset, %h with PHASE 3, %h after two resets",
             single_result, phase_result, twice_result);
    if ($isunknown(single_result))
      $fatal(1, "port-timing: the result after one reset is unknown");
    figure_count("reset_twice_same_result", twice_result === single_result);
    figure_count("reset_phase_changes_result", phase_result !== single_result);
  endtask

  // ================================================================
  // Block issue seen from the ports
  // ================================================================

  // Packet into an empty FIFO, every block done and no result waiting
  task automatic case_issue_empty();
    values_t delay;
    values_t to_issue;
    int      count;
    reset_design();
    for (int kind = 0; kind < KINDS; kind++) begin
      repeat (SETTLE_EDGES) cycle();
      count = appear_edges.size();
      vec_queue.push_back(kind_block(kind));
      wait_results(count + 1);
      delay.push_back(appear_edges[count] - vec_edges[count]);
      to_issue.push_back(issue_edges[count] - vec_edges[count]);
      $display("issue_empty: %s block accepted at edge A, issued at A%s, %0d read edges, label %b, result after A%s",
               kind_name(kind), offset(issue_edges[count] - vec_edges[count]),
               reads_between(issue_edges[count], appear_edges[count]), appear_data[count][1:0],
               offset(appear_edges[count] - vec_edges[count]));
    end
    figure("issue_empty_fifo", spread(delay, "accept to result"));
    figure("issue_empty_accept_to_issue", spread(to_issue, "accept to issue"));
  endtask

  // The output buffer full with res_ready low, the next block waits for
  // room alone. res_ready rises for edge P and stays high.
  task automatic case_issue_room();
    values_t delay;
    values_t ahead;
    longint  pop;
    int      issued;
    for (int kind = 0; kind < KINDS; kind++) begin
      reset_design();
      res_ready = 0;
      for (int b = 0; b < ROOM_BLOCKS; b++)
        vec_queue.push_back(kind_block(kind));
      repeat (4 * SETTLE_EDGES) cycle();
      issued = issue_edges.size();
      if (issued == 0 || issued >= ROOM_BLOCKS || seen_res_valid !== 1'b1 || enter_edges.size() != issued)
        $fatal(1, "port-timing: case %s: %0d blocks issued, %0d results in the buffer", case_name,
               issued, enter_edges.size());
      ahead.push_back(issued);
      res_ready = 1;
      pop = now + 1;
      wait_results(issued + 1);
      delay.push_back(appear_edges[issued] - pop);
      $display("issue_room: %s blocks, %0d results in the buffer, pop at edge P, block %0d issued at P%s, result after P%s",
               kind_name(kind), issued, issued, offset(issue_edges[issued] - pop), offset(appear_edges[issued] - pop));
      repeat (SETTLE_EDGES) cycle();
      wait_sent();
      wait_results(ROOM_BLOCKS);
    end
    figure("issue_room", spread(delay, "pop to result"));
    figure("issue_room_blocks_ahead", spread(ahead, "results in the buffer"));
  endtask

  // Barrier packet, then the block, both at the FIFO head before the
  // marked beat comes
  task automatic mark_release(int kind, output longint delay);
    int count;
    int issued;
    count  = appear_edges.size();
    issued = issue_edges.size();
    vec_queue.push_back(barrier_packet());
    vec_queue.push_back(kind_block(kind));
    wait_sent();
    repeat (SETTLE_EDGES) cycle();
    if (issue_edges.size() != issued)
      $fatal(1, "port-timing: case %s: the block passed its barrier before the mark", case_name);
    fill_queue.push_back(window_beat(0, 0, 1));
    wait_results(count + 1);
    delay = appear_edges[count] - fill_edges[fill_edges.size() - 1];
    $display("issue_mark: %s block, mark accepted at edge M, issued at M%s, result after M%s",
             kind_name(kind), offset(issue_edges[issued] - fill_edges[fill_edges.size() - 1]), offset(delay));
  endtask

  task automatic case_issue_mark();
    values_t delay;
    longint  one;
    reset_design();
    for (int kind = 0; kind < KINDS; kind++) begin
      repeat (SETTLE_EDGES) cycle();
      mark_release(kind, one);
      delay.push_back(one);
    end
    figure("issue_mark", spread(delay, "mark to result"));
  endtask

  // ================================================================
  // Fill beats behind a mark
  // ================================================================

  // A block issues, its barrier packet follows, and the fill stream
  // offers the marked beat and then beats behind it in every cycle. The
  // beats of each window are written in the order accepted, so the
  // writes after a window's beats ahead of the mark are those of the
  // beats behind it.
  task automatic case_skid(bit rotate);
    string  prefix;
    longint mark;
    longint pass;
    longint final_read;
    longint first_write;
    int     ahead[4];
    int     in_fifo;
    int     after_pass;
    int     by_final_read;
    int     early_writes;
    int     frame;

    prefix = rotate ? "skid_rotate" : "skid_one";
    reset_design();
    vec_queue.push_back(kind_block(1));
    wait_issues(1);
    vec_queue.push_back(barrier_packet());
    fill_queue.push_back(window_beat(0, 252, 1));
    for (int b = 1; b <= BEHIND_BEATS; b++) begin
      frame = rotate ? b % 4 : 0;
      fill_queue.push_back(window_beat(frame, 252 - 4 * b, 0));
    end
    wait_results(1);
    wait_sent();
    repeat (SETTLE_EDGES) cycle();
    need(pass_edges.size(), 1, "barrier packets passed");
    need(fill_edges.size(), BEHIND_BEATS + 1, "beats accepted");

    mark       = fill_edges[0];
    pass       = pass_edges[0];
    final_read = read_edges[read_edges.size() - 1];
    in_fifo       = 0;
    after_pass    = 0;
    by_final_read = 0;
    for (int b = 1; b <= BEHIND_BEATS; b++) begin
      in_fifo       += (fill_edges[b] <= pass);
      after_pass    += (fill_edges[b] > pass && fill_edges[b] <= final_read);
      by_final_read += (fill_edges[b] <= final_read);
    end

    ahead = '{0, 0, 0, 0};
    ahead[fill_frames[0]] = 1;
    early_writes = 0;
    first_write  = -1;
    for (int lane = 0; lane < 4; lane++)
      for (int w = ahead[lane]; w < write_edges[lane].size(); w++) begin
        early_writes += (write_edges[lane][w] <= final_read);
        if (first_write < 0 || write_edges[lane][w] < first_write)
          first_write = write_edges[lane][w];
      end
    $display("%s: issue at I, mark accepted at I%s, barrier packet left at I%s, final read at I%s, first write behind the mark at I%s",
             prefix, offset(mark - issue_edges[0]), offset(pass - issue_edges[0]), offset(final_read - issue_edges[0]),
             offset(first_write - issue_edges[0]));
    figure_count({prefix, "_in_fifo"}, in_fifo);
    figure_count({prefix, "_after_pass"}, after_pass);
    figure_count({prefix, "_by_final_read"}, by_final_read);
    figure_count({prefix, "_early_writes"}, early_writes);
    figure_count({prefix, "_first_write"}, first_write - final_read);
    figure_count({prefix, "_pass"}, pass - final_read);
  endtask

  // ================================================================
  // Packets that hold the FIFO head
  // ================================================================

  // A barrier packet plugs the head while the packets behind it are
  // stored, and the marked beat releases them. With a block ahead, that
  // block issues first and the packets wait behind it. The last block's
  // result is timed from the mark, against the same run without the
  // packets.
  task automatic plugged_run(bit block_ahead, logic [63:0] packet, int count, output longint delay);
    int marks;
    reset_design();
    vec_queue.push_back(barrier_packet());
    if (block_ahead)
      vec_queue.push_back(kind_block(2));
    for (int p = 0; p < count; p++)
      vec_queue.push_back(packet);
    vec_queue.push_back(kind_block(0));
    wait_sent();
    repeat (SETTLE_EDGES) cycle();
    if (issue_edges.size() != 0)
      $fatal(1, "port-timing: case %s: a block passed the plug", case_name);
    marks = (packet[63:62] == PKT_BARRIER) ? count + 1 : 1;
    for (int m = 0; m < marks; m++)
      fill_queue.push_back(window_beat(m % 4, m % 256, 1));
    wait_results(block_ahead + 1);
    delay = appear_edges[block_ahead] - fill_edges[0];
  endtask

  task automatic case_head_queued(bit block_ahead);
    string  prefix;
    longint base;
    longint delay;
    string  kinds[3];
    logic [63:0] packets[3];

    prefix  = block_ahead ? "head_behind" : "head_idle";
    kinds   = '{"reserved", "config", "barrier"};
    packets = '{reserved_packet(), config_packet(IGNORED_INDEX, 0), barrier_packet()};
    plugged_run(block_ahead, reserved_packet(), 0, base);
    figure_count({prefix, "_base"}, base);
    for (int k = 0; k < 3; k++) begin
      plugged_run(block_ahead, packets[k], HEAD_PACKETS, delay);
      figure_count({prefix, "_", kinds[k], "_delay"}, delay - base);
      figure({prefix, "_", kinds[k], "_per_packet"}, $sformatf("%0.2f", real'(delay - base) / HEAD_PACKETS));
    end
  endtask

  // Reserved packets sent back to back ahead of the block into an empty
  // FIFO. The result is timed from the first packet's transfer and from
  // the block's own, against the block sent alone.
  task automatic streamed_run(int count, output longint from_first, output longint from_block);
    reset_design();
    for (int p = 0; p < count; p++)
      vec_queue.push_back(reserved_packet());
    vec_queue.push_back(kind_block(0));
    wait_results(1);
    from_first = appear_edges[0] - vec_edges[0];
    from_block = appear_edges[0] - vec_edges[count];
  endtask

  task automatic case_head_streamed();
    longint base;
    longint from_first;
    longint from_block;
    int     counts[3];
    counts = '{10, 50, 100};
    streamed_run(0, base, base);
    foreach (counts[i]) begin
      streamed_run(counts[i], from_first, from_block);
      figure_count($sformatf("head_streamed_%0d", counts[i]), from_first - base);
      figure_count($sformatf("head_streamed_%0d_from_block", counts[i]), from_block - base);
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "port-timing: +case=NAME is required");
    $display("port-timing: case %s, BLOCK_CYCLES %0d, LATENCY %0d", case_name, BLOCK_CYCLES, LATENCY);

    port_log = 0;
    reset_design();
    fill_windows();

    case (case_name)
      "buffer_wait":   case_buffer_wait();
      "config_cost":   case_config_cost();
      "sweep_barrier": case_sweep(1);
      "sweep_free":    case_sweep(0);
      "reset_twice":   case_reset_twice();
      "issue_empty":   case_issue_empty();
      "issue_room":    case_issue_room();
      "issue_mark":    case_issue_mark();
      "skid_rotate":   case_skid(1);
      "skid_one":      case_skid(0);
      "head_idle":     case_head_queued(0);
      "head_behind":   case_head_queued(1);
      "head_streamed": case_head_streamed();
      default:         $fatal(1, "port-timing: unknown case '%s'", case_name);
    endcase

    $display("PORT-TIMING DONE");
    $finish;
  end

endmodule
