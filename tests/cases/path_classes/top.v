// ------------------------------------------------------------------
// top.v  Slice reduced to three registers, one outside every unit
// ------------------------------------------------------------------

module wdir_slice (clk, lreq_valid, lrsp_valid);
  input  clk;
  input  lreq_valid;
  output lrsp_valid;

  wire launched;
  wire stray_q;

  DFFHQNx1_ASAP7_75t_R \u_regs.source  (.CLK(clk), .D(lreq_valid), .QN(launched));
  DFFHQNx1_ASAP7_75t_R \u_regs.held  (.CLK(clk), .D(launched), .QN(lrsp_valid));
  DFFHQNx1_ASAP7_75t_R \u_stray.held  (.CLK(clk), .D(launched), .QN(stray_q));
endmodule
