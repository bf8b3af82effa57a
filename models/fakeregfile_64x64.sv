// ----------------------------------------------------------------------
// fakeregfile_64x64.sv  Simulation model of the 64x64 register file
// ----------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Write, masked by bit
  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);

  // Read, held until the next read
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

endmodule
