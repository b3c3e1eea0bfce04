// ==================================================================
// occ_sched.sv   Packet decode, configuration, block issue and barriers
// ==================================================================

module occ_sched
  import occ_pkg::*;
(
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,
  input  logic          head_valid,
  input  logic [63:0]   head_data,
  output logic          head_pop,
  output logic          issue,
  output block_packet_t issue_packet,
  output logic [3:0]    phase,
  output logic [13:0]   center_max,
  output logic [13:0]   match_max,
  output logic [13:0]   margin,
  output logic          force_normal,
  input  logic          mark_done,
  output logic          barrier_release,
  output logic          write_fence,
  output logic          meta_load,
  input  logic          result_valid,
  input  logic [1:0]    out_count
);

  localparam logic [1:0] PKT_RESERVED = 2'b11;
  localparam int SLOT_BITS = $clog2(ISSUE_TO_LAST_READ);
  localparam int SPACING_DONE_AT = ISSUE_TO_LAST_READ - BLOCK_CYCLES;
  localparam int META_AT = SPACING_DONE_AT + 1;

  // ------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------

  logic [1:0]           packet_type;
  logic [5:0]           config_index;
  logic [13:0]          config_value;
  logic [SLOT_BITS-1:0] slot_count;
  logic [SLOT_BITS-1:0] slot_count_next;
  logic [SLOT_BITS-1:0] fence_count;
  logic [SLOT_BITS-1:0] fence_count_next;
  logic [1:0]           in_flight;
  logic                 credit_free;
  logic                 spacing_done;
  logic                 block_issue;
  logic                 config_write;
  logic                 barrier_pass;
  logic                 discard;

  assign packet_type  = head_data[63:62];
  assign config_index = head_data[61:56];
  assign config_value = head_data[13:0];

  // Room in the output buffer for this block and every block in flight
  assign credit_free = ({1'b0, out_count} + {1'b0, in_flight}) < 3'd3;

  // The slot count also spaces the blocks
  assign spacing_done = slot_count <= SLOT_BITS'(SPACING_DONE_AT);

  // A barrier waits for its mark alone, and the fence holds the beats
  // behind the mark until the reads ahead of it are done.
  assign block_issue  = head_valid & (packet_type == PKT_BLOCK) & spacing_done & credit_free;
  assign config_write = head_valid & (packet_type == PKT_CONFIG) & (in_flight == '0);
  assign barrier_pass = head_valid & (packet_type == PKT_BARRIER) & mark_done;
  assign discard      = head_valid & (packet_type == PKT_RESERVED);

  assign head_pop = block_issue | config_write | barrier_pass | discard;

  // ------------------------------------------------------------------
  // Issue, slot count, fence and credits
  // ------------------------------------------------------------------

  // Cycles until the main address of the last block's final read is
  // loaded. The fence takes the count over from a passing barrier, so
  // that a block issued behind the barrier does not extend it. The block
  // position moves to the result stage in the last cycle before the next
  // block may issue, because the result comes after the next block's
  // origins.
  always_comb begin
    if (block_issue) begin
      slot_count_next = SLOT_BITS'(ISSUE_TO_LAST_READ - 1);
    end else if (slot_count != '0) begin
      slot_count_next = slot_count - 1'b1;
    end else begin
      slot_count_next = '0;
    end

    if (barrier_pass) begin
      fence_count_next = slot_count_next;
    end else if (fence_count != '0) begin
      fence_count_next = fence_count - 1'b1;
    end else begin
      fence_count_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue           <= 1'b0;
      barrier_release <= 1'b0;
      write_fence     <= 1'b0;
      meta_load       <= 1'b0;
      in_flight       <= '0;
      slot_count      <= '0;
      fence_count     <= '0;
    end else begin
      issue           <= block_issue;
      barrier_release <= barrier_pass;
      write_fence     <= fence_count_next != '0;
      meta_load       <= slot_count_next == SLOT_BITS'(META_AT);
      in_flight       <= in_flight + 2'(block_issue) - 2'(result_valid);
      slot_count      <= slot_count_next;
      fence_count     <= fence_count_next;
    end
  end

  // Issued packet
  logic        packet_clk;
  logic [61:0] packet_fields;

  occ_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (block_issue),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_fields <= head_data[61:0];
  end

  assign issue_packet = block_packet_t'({PKT_BLOCK, packet_fields});

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------

  logic phase_clk;
  logic center_max_clk;
  logic match_max_clk;
  logic margin_clk;

  occ_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      ((config_write & (config_index == REG_PHASE)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (core_reset) begin
      phase <= PHASE_RESET;
    end else begin
      phase <= config_value[3:0];
    end
  end

  occ_clock_gate u_center_max_gate (
    .clk         (clk),
    .enable      ((config_write & (config_index == REG_CENTER_MAX)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (center_max_clk)
  );

  always_ff @(posedge center_max_clk) begin
    if (core_reset) begin
      center_max <= CENTER_MAX_RESET;
    end else begin
      center_max <= config_value[13:0];
    end
  end

  occ_clock_gate u_match_max_gate (
    .clk         (clk),
    .enable      ((config_write & (config_index == REG_MATCH_MAX)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (match_max_clk)
  );

  always_ff @(posedge match_max_clk) begin
    if (core_reset) begin
      match_max <= MATCH_MAX_RESET;
    end else begin
      match_max <= config_value[13:0];
    end
  end

  occ_clock_gate u_margin_gate (
    .clk         (clk),
    .enable      ((config_write & (config_index == REG_MARGIN)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    if (core_reset) begin
      margin <= MARGIN_RESET;
    end else begin
      margin <= config_value[13:0];
    end
  end

  // Free-running clock, reset and on a scan chain like the other
  // registers of the netlist
  always_ff @(posedge clk) begin
    if (core_reset) begin
      force_normal <= 1'b0;
    end else if (config_write & (config_index == REG_FORCE_NORMAL)) begin
      force_normal <= config_value[0];
    end
  end

endmodule
