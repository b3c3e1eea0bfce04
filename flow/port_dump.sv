// ==================================================================
// port_dump.sv   Port activity of the workload test for release 1.2
// ==================================================================
//
// A second top beside the testbench, which it leaves unchanged. It
// writes the block's ports (and the signals of its top module) as a
// VCD, which the power recovery of release 1.2 replays through the
// netlist to price its repairs by the workload's power.

module port_dump;
  initial begin
    $dumpfile("ports.vcd");
    $dumpvars(1, kalonji_occ_tb.dut);
  end
endmodule
