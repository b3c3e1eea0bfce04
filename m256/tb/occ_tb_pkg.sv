// ==================================================================
// occ_tb_pkg.sv   Testbench record of window SRAM accesses
// ==================================================================

`timescale 1ns/1ps

package occ_tb_pkg;

  // Window SRAMs, one for each frame
  localparam int SPEC_WINDOW_SRAMS = 4;

  typedef struct {
    realtime     stamp;
    logic [7:0]  addr;
  } read_t;

  typedef struct {
    realtime      stamp;
    logic [7:0]   addr;
    logic [255:0] data;
  } write_t;

  // Access record, one queue of each kind for each SRAM instance
  read_t  sram_reads[string][$];
  write_t sram_writes[string][$];

  function automatic void record_read(string sram, logic [7:0] addr);
    read_t entry;
    entry.stamp = $realtime;
    entry.addr  = addr;
    sram_reads[sram].push_back(entry);
  endfunction

  function automatic void record_write(string sram, logic [7:0] addr, logic [255:0] data);
    write_t entry;
    entry.stamp = $realtime;
    entry.addr  = addr;
    entry.data  = data;
    sram_writes[sram].push_back(entry);
  endfunction

  function automatic void clear_accesses();
    sram_reads.delete();
    sram_writes.delete();
  endfunction

endpackage
