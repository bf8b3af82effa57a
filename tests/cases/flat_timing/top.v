// ------------------------------------------------------------------
// top.v  Four banks chained between two top registers
// ------------------------------------------------------------------

module wdir_slice (clk, din, dout);
  input  clk;
  input  din;
  output dout;

  wire launched;
  wire [3:0] passed;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(din), .QN(launched));
  wdir_bank u_bank0 (.clk(clk), .d_in(launched), .q_out(passed[0]));
  wdir_bank u_bank1 (.clk(clk), .d_in(passed[0]), .q_out(passed[1]));
  wdir_bank u_bank2 (.clk(clk), .d_in(passed[1]), .q_out(passed[2]));
  wdir_bank u_bank3 (.clk(clk), .d_in(passed[2]), .q_out(passed[3]));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(passed[3]), .QN(dout));
endmodule
