// ==================================================================
// occ_sram_256x64.sv   Vector FIFO SRAM wrapper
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

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
