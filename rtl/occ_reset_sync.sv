// ==================================================================
// occ_reset_sync.sv   Reset synchronizer and distribution register
// ==================================================================

module occ_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_reset,
  output logic core_reset
);

  // Two-stage synchronizer on the asynchronous pin
  logic [1:0] sync_n;

  always_ff @(posedge clk) begin
    sync_n <= {sync_n[0], rst_n};
  end

  assign port_reset = ~sync_n[1];

  // Distribution register: the core enters reset one cycle after the ports close
  always_ff @(posedge clk) begin
    core_reset <= port_reset;
  end

endmodule
