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

  logic       accept;
  logic [1:0] skid_valid;
  logic [1:0] skid_valid_next;
  logic       skid_write_ptr;
  logic       skid_read_ptr;
  beat_t      skid_entry [2];

  assign accept = fill_valid & fill_ready;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic  entry_clk;
    beat_t entry;

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (skid_write_ptr == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{last: fill_last, frame: fill_frame, addr: fill_addr, data: fill_data};
    end

    assign skid_entry[e] = entry;
  end

  // ------------------------------------------------------------------
  // Dispatch to the lanes
  // ------------------------------------------------------------------

  beat_t      head;
  logic       head_valid;
  logic       mark_pending;
  logic       mark_pending_next;
  logic       dispatch;
  logic [3:0] load;
  logic [3:0] wr_valid_next;

  assign head       = skid_entry[skid_read_ptr];
  assign head_valid = skid_valid[skid_read_ptr];

  // A lane's buffer can be refilled at the edge at which the lane takes it
  assign dispatch = head_valid
                  & (~wr_valid[head.frame] | wr_take[head.frame])
                  & (~mark_pending | barrier_release);

  always_comb begin
    load = '0;
    load[head.frame] = dispatch;
  end

  always_comb begin
    skid_valid_next = skid_valid;
    if (accept) begin
      skid_valid_next[skid_write_ptr] = 1'b1;
    end
    if (dispatch) begin
      skid_valid_next[skid_read_ptr] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid     <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
    end else begin
      skid_valid     <= skid_valid_next;
      skid_write_ptr <= skid_write_ptr ^ accept;
      skid_read_ptr  <= skid_read_ptr ^ dispatch;
    end
  end

  // Port ready
  always_ff @(posedge clk) begin
    if (port_reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ~&skid_valid_next;
    end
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

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mark_pending <= 1'b0;
      mark_done    <= 1'b0;
    end else begin
      mark_pending <= mark_pending_next;
      mark_done    <= mark_pending_next & ~|wr_valid_next;
    end
  end

endmodule
