// ==================================================================
// occ_fill_in.sv   Fill skid buffer, barrier mark, lane write buffers
// ==================================================================

module occ_fill_in
  import occ_pkg::*;
(
  input  logic              clk,
  input  logic              port_reset,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [1:0]        fill_frame,
  input  logic [7:0]        fill_addr,
  input  logic              fill_last,
  input  logic [255:0]      fill_data,
  output logic [3:0]        wr_valid,
  output logic [3:0][7:0]   wr_addr,
  output logic [3:0][255:0] wr_data,
  input  logic [3:0]        wr_take,
  input  logic [3:0]        wr_staged,
  output logic              mark_done,
  input  logic              barrier_release
);

  typedef struct packed {
    logic         last;
    logic [1:0]   frame;
    logic [7:0]   addr;
    logic [255:0] data;
  } beat_t;

  // ------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------

  // The landing entry takes every accepted beat, and the older entry
  // takes the landing entry's beat when a new one arrives before it is
  // dispatched, so that a beat from the port moves the input of one entry
  // instead of two. The older entry is the head while it is valid. Its
  // input is held at zero while its clock gate is shut.

  logic  accept;
  logic  dispatch;
  logic  land_valid;
  logic  land_valid_next;
  logic  old_valid;
  logic  old_valid_next;
  logic  old_load;
  beat_t land;
  beat_t older;
  beat_t old_d;
  logic  land_clk;
  logic  old_clk;

  assign accept   = fill_valid & fill_ready;
  assign old_load = accept & land_valid & ~dispatch;
  assign old_d    = old_load ? land : '0;

  occ_clock_gate u_gate_land (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  occ_clock_gate u_gate_old (
    .clk         (clk),
    .enable      (old_load),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge land_clk) begin
    land <= '{last: fill_last, frame: fill_frame, addr: fill_addr, data: fill_data};
  end

  always_ff @(posedge old_clk) begin
    older <= old_d;
  end

  // Hold of the older entry's input
  older_input_held : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !old_load |-> old_d === '0);

  // The landing entry is valid whenever the buffer holds a beat
  assign land_valid_next = accept | (land_valid & ~(dispatch & ~old_valid));
  assign old_valid_next  = old_load | (old_valid & ~dispatch);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      land_valid <= 1'b0;
      old_valid  <= 1'b0;
    end else begin
      land_valid <= land_valid_next;
      old_valid  <= old_valid_next;
    end
  end

  // Port ready
  always_ff @(posedge clk) begin
    if (port_reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ~(land_valid_next & old_valid_next);
    end
  end

  // ------------------------------------------------------------------
  // Dispatch to the lanes
  // ------------------------------------------------------------------

  beat_t      head;
  logic       mark_pending;
  logic       mark_pending_next;
  logic [3:0] load;
  logic [3:0] wr_valid_next;

  assign head = old_valid ? older : land;

  // A lane's buffer can be refilled at the edge at which the lane takes it
  assign dispatch = land_valid
                  & (~wr_valid[head.frame] | wr_take[head.frame])
                  & (~mark_pending | barrier_release);

  always_comb begin
    load = '0;
    load[head.frame] = dispatch;
  end

  // ------------------------------------------------------------------
  // Lane write buffers
  // ------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         buffer_clk;
    logic [7:0]   buffer_addr;
    logic [255:0] buffer_data;

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[l]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_addr <= head.addr;
      buffer_data <= head.data;
    end

    assign wr_addr[l] = buffer_addr;
    assign wr_data[l] = buffer_data;
  end

  assign wr_valid_next = (wr_valid & ~wr_take) | load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= wr_valid_next;
    end
  end

  // ------------------------------------------------------------------
  // Barrier mark
  // ------------------------------------------------------------------

  assign mark_pending_next = (mark_pending & ~barrier_release) | (dispatch & head.last);

  // The mark is met once the lane buffers and the beats staged in the
  // lanes are all written, so that no beat behind it is staged when the
  // barrier passes.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mark_pending <= 1'b0;
      mark_done    <= 1'b0;
    end else begin
      mark_pending <= mark_pending_next;
      mark_done    <= mark_pending_next & ~|wr_valid_next & ~|wr_staged;
    end
  end

endmodule
