// ==================================================================
// occ_vec_fifo.sv   Vector skid buffer and packet FIFO on SRAM
// ==================================================================

module occ_vec_fifo
  import occ_pkg::*;
(
  input  logic        clk,
  input  logic        port_reset,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [63:0] vec_data,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  // ------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------

  logic        accept;
  logic [1:0]  skid_valid;
  logic [1:0]  skid_valid_next;
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic [63:0] skid_entry [2];

  assign accept = vec_valid & vec_ready;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic        entry_clk;
    logic [63:0] entry;

    occ_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (skid_write_ptr == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= vec_data;
    end

    assign skid_entry[e] = entry;
  end

  // ------------------------------------------------------------------
  // SRAM access
  // ------------------------------------------------------------------

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  logic [8:0]  stored;
  logic        read_return;
  logic        read_busy;
  logic        read_start;
  logic        write_start;
  logic        ram_data_clk;

  // One read in flight at a time, started only when the head will be free for it
  assign read_busy   = (ram_enable & ~ram_write) | read_return;
  assign read_start  = (stored != '0) & ~read_busy & (~head_valid | head_pop);
  assign write_start = skid_valid[skid_read_ptr] & ~read_start & ~stored[8];

  always_comb begin
    skid_valid_next = skid_valid;
    if (accept) begin
      skid_valid_next[skid_write_ptr] = 1'b1;
    end
    if (write_start) begin
      skid_valid_next[skid_read_ptr] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid     <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      ram_enable     <= 1'b0;
      read_return    <= 1'b0;
      write_ptr      <= '0;
      read_ptr       <= '0;
      stored         <= '0;
    end else begin
      skid_valid     <= skid_valid_next;
      skid_write_ptr <= skid_write_ptr ^ accept;
      skid_read_ptr  <= skid_read_ptr ^ write_start;
      ram_enable     <= read_start | write_start;
      read_return    <= ram_enable & ~ram_write;
      write_ptr      <= write_ptr + 8'(write_start);
      read_ptr       <= read_ptr + 8'(read_start);
      stored         <= stored + 9'(write_start) - 9'(read_start);
    end
  end

  // SRAM port registers
  always_ff @(posedge clk) begin
    ram_write <= write_start;
    ram_addr  <= write_start ? write_ptr : read_ptr;
  end

  occ_clock_gate u_ram_data_gate (
    .clk         (clk),
    .enable      (write_start),
    .test_enable (scan_en),
    .gated_clk   (ram_data_clk)
  );

  always_ff @(posedge ram_data_clk) begin
    ram_wdata <= skid_entry[skid_read_ptr];
  end

  occ_sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable),
    .write   (ram_write),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // Port ready
  always_ff @(posedge clk) begin
    if (port_reset) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= ~&skid_valid_next;
    end
  end

  // ------------------------------------------------------------------
  // Head register
  // ------------------------------------------------------------------

  logic head_clk;

  occ_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= read_return | (head_valid & ~head_pop);
    end
  end

endmodule
