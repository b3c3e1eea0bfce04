// ==================================================================
// fakeram7_256x256.sv   Window SRAM model with access record
// ==================================================================

`timescale 1ns/1ps

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [255:0] rd_out;
  input  logic [7:0]   addr_in;
  input  logic         we_in;
  input  logic [255:0] wd_in;
  input  logic         clk;
  input  logic         ce_in;

  logic [255:0] mem [0:255];

  // A write replaces the word and returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        occ_tb_pkg::record_write($sformatf("%m"), addr_in, wd_in);
      end else begin
        occ_tb_pkg::record_read($sformatf("%m"), addr_in);
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
