// ==================================================================
// occ_sram_256x256.sv   Window SRAM wrapper, one macro a window
// ==================================================================

module occ_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Chip enable held off during scan shift
  logic ce;

  assign ce = enable & ~scan_en;

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
