// ==================================================================
// sram_clock_dump.sv   SRAM clock and enable activity of the workload
// ==================================================================
//
// A second top beside the testbench, which it leaves unchanged. It
// writes the free clock and, for each of the five SRAM macros, the
// clock pin and the chip enable as the macro sees them, as a VCD that
// scripts/sram_edges.py counts.

module sram_clock_dump;
  initial begin
    $dumpfile("sram_clocks.vcd");
    $dumpvars(0, kalonji_occ_tb.dut.clk);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane0.u_sram.u_ram.clk, kalonji_occ_tb.dut.u_lane0.u_sram.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane1.u_sram.u_ram.clk, kalonji_occ_tb.dut.u_lane1.u_sram.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane2.u_sram.u_ram.clk, kalonji_occ_tb.dut.u_lane2.u_sram.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane3.u_sram.u_ram.clk, kalonji_occ_tb.dut.u_lane3.u_sram.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_vec_fifo.u_sram.u_ram.clk, kalonji_occ_tb.dut.u_vec_fifo.u_sram.u_ram.ce_in);
  end
endmodule
