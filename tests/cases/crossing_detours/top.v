// ------------------------------------------------------------------
// top.v  Two registers joined by one long net
// ------------------------------------------------------------------

module crossing_bad (clk);
  input clk;
  wire long_data;
  wire back_data;
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(back_data), .QN(long_data));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(long_data), .QN(back_data));
endmodule
