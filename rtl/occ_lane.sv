// ==================================================================
// occ_lane.sv   Window SRAM pair, read sequence and byte shifter
// ==================================================================

module occ_lane
  import occ_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             lane_start,
  input  origin_t [1:0]    origin,
  input  logic             wr_valid,
  input  logic [7:0]       wr_addr,
  input  logic [255:0]     wr_data,
  output logic             wr_take,
  output logic             row_valid,
  output logic [10:0][7:0] row_pixels,
  output logic [3:0]       row_index,
  output logic             row_vector,
  output logic             row_half_x,
  output logic             row_half_y
);

  // ================================================================
  // Read sequencer
  // ================================================================

  localparam int PHASE_BITS = (ROW_CYCLES > 2) ? 2 : 1;
  localparam int LAST_ROW = PATCH_ROWS - 1;

  logic                  active;
  logic [3:0]            row;
  logic                  vector;
  logic [PHASE_BITS-1:0] phase;
  logic                  last_row;
  logic                  read_load;
  logic                  sequence_clk;

  assign last_row = (row == 4'(LAST_ROW));
  assign read_load = lane_start | (active & (phase == PHASE_BITS'(ROW_CYCLES - 1)));
  assign wr_take = wr_valid & ~read_load;

  occ_clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (read_load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (core_reset) begin
      active <= 1'b0;
      row <= '0;
      vector <= 1'b0;
    end else begin
      active <= ~(vector & last_row);
      row <= last_row ? 4'd0 : row + 4'd1;
      vector <= vector ^ last_row;
    end
  end

  // Cycles since the last read
  always_ff @(posedge clk) begin
    if (core_reset | read_load) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // ================================================================
  // SRAM input registers
  // ================================================================

  origin_t      read_origin;
  logic [5:0]   read_y;
  logic [1:0]   even_word;
  logic         access;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   even_addr;
  logic [7:0]   odd_addr;
  logic [255:0] write_data;
  logic         address_clk;
  logic         write_clk;

  assign read_origin = origin[vector];
  assign read_y = read_origin.y + 6'(row);
  assign even_word = read_origin.x[6:5] + {1'b0, read_origin.x[4]};
  assign access = read_load | wr_take;

  occ_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  occ_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (wr_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    sram_enable <= ~core_reset & access;
  end

  always_ff @(posedge address_clk) begin
    sram_write <= ~read_load;
    even_addr <= read_load ? {read_y, even_word} : wr_addr;
    odd_addr <= read_load ? {read_y, read_origin.x[6:5]} : wr_addr;
  end

  always_ff @(posedge write_clk) begin
    write_data <= wr_data;
  end

  // Row position, held until the data leave the SRAMs
  logic       issue_clk;
  logic [4:0] issue_shift;
  logic [3:0] issue_row;
  logic       issue_vector;
  logic       issue_half_x;
  logic       issue_half_y;

  occ_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_shift <= read_origin.x[4:0];
    issue_row <= row;
    issue_vector <= vector;
    issue_half_x <= read_origin.half_x;
    issue_half_y <= read_origin.half_y;
  end

  // ================================================================
  // Window SRAMs, bank 0 holds the words with x[4] = 0
  // ================================================================

  logic [127:0] even_rdata;
  logic [127:0] odd_rdata;

  occ_sram_256x128 u_sram_even (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sram_enable),
    .write   (sram_write),
    .addr    (even_addr),
    .wdata   (write_data[127:0]),
    .rdata   (even_rdata)
  );

  occ_sram_256x128 u_sram_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sram_enable),
    .write   (sram_write),
    .addr    (odd_addr),
    .wdata   (write_data[255:128]),
    .rdata   (odd_rdata)
  );

  // ================================================================
  // Read valid pipeline
  // ================================================================

  logic read_ready;
  logic read_held;

  always_ff @(posedge clk) begin
    read_ready <= ~core_reset & sram_enable & ~sram_write;
    read_held <= ~core_reset & read_ready;
    row_valid <= ~core_reset & read_held;
  end

  // ================================================================
  // Read registers
  // ================================================================

  // The rotate selects drive several hundred mux inputs, so they are
  // held in one copy for every two bit slices of the shifter.
  localparam int SELECT_COPIES = 4;
  localparam int SLICES_PER_COPY = 8 / SELECT_COPIES;

  logic                          read_clk;
  logic [255:0]                  read_pair;
  logic [SELECT_COPIES-1:0][4:0] read_shift;
  logic [3:0]                    read_row;
  logic                          read_vector;
  logic                          read_half_x;
  logic                          read_half_y;

  occ_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_ready),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pair <= {odd_rdata, even_rdata};
    read_shift <= {SELECT_COPIES{issue_shift}};
    read_row <= issue_row;
    read_vector <= issue_vector;
    read_half_x <= issue_half_x;
    read_half_y <= issue_half_y;
  end

  // ================================================================
  // Byte shifter
  // ================================================================

  // Pixel j is byte (x0[4:0] + j) mod 32 of the word pair, so the pair
  // is rotated by 16, 8, 4, 2 and 1 bytes, one bit slice at a time.
  logic [31:0][7:0] pair_bytes;
  logic [10:0][7:0] shifted;

  assign pair_bytes = read_pair;

  for (genvar b = 0; b < 8; b++) begin : g_slice
    logic [4:0]  select;
    logic [25:0] by16;
    logic [17:0] by8;
    logic [13:0] by4;
    logic [11:0] by2;
    logic [10:0] by1;

    assign select = read_shift[b / SLICES_PER_COPY];

    for (genvar k = 0; k < 26; k++) begin : g_by16
      assign by16[k] = select[4] ? pair_bytes[(k + 16) % 32][b] : pair_bytes[k][b];
    end

    for (genvar k = 0; k < 18; k++) begin : g_by8
      assign by8[k] = select[3] ? by16[k + 8] : by16[k];
    end

    for (genvar k = 0; k < 14; k++) begin : g_by4
      assign by4[k] = select[2] ? by8[k + 4] : by8[k];
    end

    for (genvar k = 0; k < 12; k++) begin : g_by2
      assign by2[k] = select[1] ? by4[k + 2] : by4[k];
    end

    for (genvar k = 0; k < 11; k++) begin : g_by1
      assign by1[k] = select[0] ? by2[k + 1] : by2[k];
      assign shifted[k][b] = by1[k];
    end
  end

  // ================================================================
  // Shifter register
  // ================================================================

  logic shifter_clk;

  occ_clock_gate u_gate_shifter (
    .clk         (clk),
    .enable      (read_held),
    .test_enable (scan_en),
    .gated_clk   (shifter_clk)
  );

  always_ff @(posedge shifter_clk) begin
    row_pixels <= shifted;
    row_index <= read_row;
    row_vector <= read_vector;
    row_half_x <= read_half_x;
    row_half_y <= read_half_y;
  end

endmodule
