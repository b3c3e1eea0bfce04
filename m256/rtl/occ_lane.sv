// ==================================================================
// occ_lane.sv   Window SRAM, slot sequence and byte shifter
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
  output logic             wr_staged,
  input  logic             write_fence,
  output logic             row_valid,
  output logic [10:0][7:0] row_pixels,
  output logic [3:0]       row_index,
  output logic             row_vector,
  output logic             row_half_x,
  output logic             row_half_y
);

  // ================================================================
  // Slot sequencer
  // ================================================================

  // A slot loads the first-word address, then the main address, then
  // leaves one cycle free. The slot of the last row of each vector has
  // no free cycle.
  localparam int LAST_ROW = PATCH_ROWS - 1;

  origin_t    read_origin;
  logic [1:0] vector_straddle;
  logic       active;
  logic [3:0] row;
  logic       vector;
  logic       last_row;
  logic       straddle;
  logic       slot_start;
  logic       main_load;
  logic       slot_gap;
  logic       slot_next;
  logic       first_next;
  logic       first_read;
  logic       read_load;
  logic       sequence_clk;

  assign read_origin = origin[vector];
  assign vector_straddle[0] = (origin[0].x[4:0] >= STRADDLE_FROM);
  assign vector_straddle[1] = (origin[1].x[4:0] >= STRADDLE_FROM);
  assign straddle = vector_straddle[vector];
  assign last_row = (row == 4'(LAST_ROW));
  assign slot_start = lane_start | (active & slot_next);

  // The first-word read is made only for a straddled row. Its decision
  // is registered for every slot but the block's first, to keep the
  // path through the write commit to the address gate short.
  assign first_read = (lane_start & vector_straddle[0]) | first_next;
  assign read_load = first_read | main_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      main_load <= 1'b0;
      slot_gap <= 1'b0;
      slot_next <= 1'b0;
      first_next <= 1'b0;
    end else begin
      main_load <= slot_start;
      slot_gap <= main_load & ~last_row;
      slot_next <= slot_gap | (main_load & last_row);
      first_next <= (slot_gap & straddle) | (main_load & last_row & ~vector & vector_straddle[1]);
    end
  end

  // Row and vector move on with the main address
  occ_clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (main_load | core_reset),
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

  // ================================================================
  // Write staging
  // ================================================================

  // The write-data register is the second entry of the lane write
  // buffer. A beat that arrives in a cycle without a read address is
  // written at once from the buffer's address, so that the lane can write
  // in every free cycle. Otherwise it waits here with its address. The
  // entry frees at the edge at which the SRAM samples the write, because
  // wd_in must hold until then.
  logic         staged;
  logic         staged_next;
  logic         write_free;
  logic         commit;
  logic [7:0]   staged_addr;
  logic [255:0] write_data;
  logic         write_clk;

  assign wr_take = wr_valid & ~staged;
  assign write_free = ~read_load & ~write_fence;
  assign commit = (staged | wr_take) & write_free;
  assign staged_next = (staged | wr_take) & ~write_free;
  assign wr_staged = staged_next;

  occ_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (wr_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    staged_addr <= wr_addr;
    write_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      staged <= 1'b0;
    end else begin
      staged <= staged_next;
    end
  end

  // ================================================================
  // SRAM input registers
  // ================================================================

  logic [5:0] read_y;
  logic [1:0] read_word;
  logic       access;
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_addr;
  logic       address_clk;

  // The main read of a straddled row takes the next word
  assign read_y = read_origin.y + 6'(row);
  assign read_word = read_origin.x[6:5] + {1'b0, main_load & straddle};
  assign access = read_load | commit;

  occ_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge clk) begin
    sram_enable <= ~core_reset & access;
  end

  always_ff @(posedge address_clk) begin
    sram_write <= ~read_load;
    sram_addr <= read_load ? {read_y, read_word} : staged ? staged_addr : wr_addr;
  end

  // Row position, held until the data leave the SRAM
  logic       issue_clk;
  logic [4:0] issue_shift;
  logic       issue_straddle;
  logic [3:0] issue_row;
  logic       issue_vector;
  logic       issue_half_x;
  logic       issue_half_y;

  occ_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_shift <= read_origin.x[4:0];
    issue_straddle <= straddle;
    issue_row <= row;
    issue_vector <= vector;
    issue_half_x <= read_origin.half_x;
    issue_half_y <= read_origin.half_y;
  end

  // ================================================================
  // Window SRAM
  // ================================================================

  logic [255:0] sram_rdata;

  occ_sram_256x256 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sram_enable),
    .write   (sram_write),
    .addr    (sram_addr),
    .wdata   (write_data),
    .rdata   (sram_rdata)
  );

  // ================================================================
  // Read valid pipeline
  // ================================================================

  logic main_read;
  logic read_ready;
  logic read_held;

  always_ff @(posedge clk) begin
    main_read <= ~core_reset & main_load;
    read_ready <= ~core_reset & main_read;
    read_held <= ~core_reset & read_ready;
    row_valid <= ~core_reset & read_held;
  end

  // ================================================================
  // Read registers
  // ================================================================

  // Bytes 22 to 31 of a straddled row come from its first word. They
  // load at the edge that samples the main read, while the SRAM still
  // drives the first word, and skip the next edge, at which bytes 0 to 21
  // take the main word.
  localparam int FIRST_BYTE = int'(STRADDLE_FROM);

  // The rotate selects drive several hundred mux inputs, so they are
  // held in one copy for every two bit slices of the shifter.
  localparam int SELECT_COPIES = 4;
  localparam int SLICES_PER_COPY = 8 / SELECT_COPIES;

  logic                          read_clk;
  logic                          read_top_clk;
  logic [FIRST_BYTE-1:0][7:0]    read_low;
  logic [31:FIRST_BYTE][7:0]     read_top;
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

  occ_clock_gate u_gate_read_top (
    .clk         (clk),
    .enable      ((main_read & issue_straddle) | (read_ready & ~issue_straddle)),
    .test_enable (scan_en),
    .gated_clk   (read_top_clk)
  );

  always_ff @(posedge read_clk) begin
    read_low <= sram_rdata[8*FIRST_BYTE-1:0];
    read_shift <= {SELECT_COPIES{issue_shift}};
    read_row <= issue_row;
    read_vector <= issue_vector;
    read_half_x <= issue_half_x;
    read_half_y <= issue_half_y;
  end

  always_ff @(posedge read_top_clk) begin
    read_top <= sram_rdata[255:8*FIRST_BYTE];
  end

  // ================================================================
  // Byte shifter
  // ================================================================

  // Pixel j is byte (x0[4:0] + j) mod 32 of the row's 32 bytes, so they
  // are rotated by 16, 8, 4, 2 and 1 bytes, one bit slice at a time.
  logic [31:0][7:0] row_bytes;
  logic [10:0][7:0] shifted;

  assign row_bytes = {read_top, read_low};

  for (genvar b = 0; b < 8; b++) begin : g_slice
    logic [4:0]  select;
    logic [25:0] by16;
    logic [17:0] by8;
    logic [13:0] by4;
    logic [11:0] by2;
    logic [10:0] by1;

    assign select = read_shift[b / SLICES_PER_COPY];

    for (genvar k = 0; k < 26; k++) begin : g_by16
      assign by16[k] = select[4] ? row_bytes[(k + 16) % 32][b] : row_bytes[k][b];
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
