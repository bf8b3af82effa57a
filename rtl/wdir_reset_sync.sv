// ----------------------------------------------------------------------
// wdir_reset_sync.sv  Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------

module wdir_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic synced;

  // Both edges of the port are sampled, so assertion is synchronous too
  always_ff @(posedge clk) begin
    stage  <= rst_port_n;
    synced <= stage;
  end

  assign rst_n = test_mode ? rst_port_n : synced;

endmodule
