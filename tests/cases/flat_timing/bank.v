// ------------------------------------------------------------------
// bank.v  Bank reduced to one input and one output register
// ------------------------------------------------------------------

module wdir_bank (clk, d_in, q_out);
  input  clk;
  input  d_in;
  output q_out;

  wire stored;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(d_in), .QN(stored));
  BUFx2_ASAP7_75t_R drive (.A(stored), .Y(q_out));
endmodule
