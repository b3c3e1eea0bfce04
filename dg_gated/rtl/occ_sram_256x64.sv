// ==================================================================
// occ_sram_256x64.sv   Vector FIFO SRAM wrapper, with the macro clock
//                      gated by its enable
// ==================================================================

module occ_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Chip enable held off during scan shift
  logic ce;

  assign ce = enable & ~scan_en;

  // The macro clock passes only the edges at which the macro samples
  // its enable register (the FIFO's ram_enable) high, for reads and
  // writes alike. In scan shift the test enable opens the gate, as for
  // every other clock gate of the design, while ce stays low.
  logic ram_clk;

  occ_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
