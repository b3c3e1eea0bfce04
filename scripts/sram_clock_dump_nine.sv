// ==================================================================
// sram_clock_dump_nine.sv   SRAM clock and enable activity of the
//                           workload, two window banks a lane
// ==================================================================
//
// A second top beside the testbench, which it leaves unchanged, for
// the nine macros of releases 1.4 and 1.9 (scripts/sram_clock_dump.sv
// serves the five of releases 1.7 and 1.8). It writes the free clock
// and, for each macro, the clock pin and the chip enable as the macro
// sees them, as a VCD that scripts/sram_edges.py --macros nine counts.

module sram_clock_dump;
  initial begin
    $dumpfile("sram_clocks.vcd");
    $dumpvars(0, kalonji_occ_tb.dut.clk);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane0.u_sram_even.u_ram.clk, kalonji_occ_tb.dut.u_lane0.u_sram_even.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane0.u_sram_odd.u_ram.clk, kalonji_occ_tb.dut.u_lane0.u_sram_odd.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane1.u_sram_even.u_ram.clk, kalonji_occ_tb.dut.u_lane1.u_sram_even.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane1.u_sram_odd.u_ram.clk, kalonji_occ_tb.dut.u_lane1.u_sram_odd.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane2.u_sram_even.u_ram.clk, kalonji_occ_tb.dut.u_lane2.u_sram_even.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane2.u_sram_odd.u_ram.clk, kalonji_occ_tb.dut.u_lane2.u_sram_odd.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane3.u_sram_even.u_ram.clk, kalonji_occ_tb.dut.u_lane3.u_sram_even.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_lane3.u_sram_odd.u_ram.clk, kalonji_occ_tb.dut.u_lane3.u_sram_odd.u_ram.ce_in);
    $dumpvars(0, kalonji_occ_tb.dut.u_vec_fifo.u_sram.u_ram.clk, kalonji_occ_tb.dut.u_vec_fifo.u_sram.u_ram.ce_in);
  end
endmodule
