// ==================================================================
// occ_tb_pkg.sv   Testbench record of window SRAM reads
// ==================================================================

`timescale 1ns/1ps

package occ_tb_pkg;

  // Reads of one block in each window SRAM, and SRAM count
  localparam int SPEC_BLOCK_READS = 22;
  localparam int SPEC_WINDOW_SRAMS = 8;

  // Read record, one queue of sample times for each SRAM instance
  realtime read_times[string][$];

  function automatic void record_read(string sram);
    read_times[sram].push_back($realtime);
  endfunction

  function automatic void clear_reads();
    read_times.delete();
  endfunction

endpackage
