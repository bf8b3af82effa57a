// ------------------------------------------------------------------
// bad_bank.sv  Bank ports whose control outputs stay unknown
// ------------------------------------------------------------------

// Every control output is a register with a synchronous reset except
// two, each broken in its own way:
//   credit_local   toggles on each local transfer and has no reset
//   snp_word_last  reset, but loaded from in_data whatever in_valid is

module wdir_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  bank_id,
  input  logic        in_valid,
  input  logic        in_side,
  input  logic        in_port,
  input  logic [63:0] in_data,
  output logic        credit_local,
  output logic        credit_remote,
  output logic        rsp_local_valid,
  output logic [63:0] rsp_local_data,
  input  logic        rsp_local_credit,
  output logic        rsp_remote_valid,
  output logic [63:0] rsp_remote_data,
  input  logic        rsp_remote_credit,
  output logic        snp_request,
  input  logic        snp_grant,
  input  logic        snp_pull,
  output logic        snp_word_valid,
  output logic        snp_word_last,
  output logic [63:0] snp_word_data,
  input  logic        ack_valid,
  input  logic [11:0] ack_data,
  input  logic        reinit,
  output logic        init_busy,
  output logic        lost_present,
  output logic        err_corrected,
  output logic        err_uncorrected,
  input  logic        inject_armed,
  input  logic        inject_sticky,
  input  logic        inject_double,
  input  logic [5:0]  inject_bit_a,
  input  logic [5:0]  inject_bit_b,
  output logic        inject_done
);

  assign scan_out        = '0;
  assign rsp_local_data  = '0;
  assign rsp_remote_data = '0;
  assign snp_word_data   = '0;
  assign lost_present    = 1'b0;
  assign err_corrected   = 1'b0;
  assign err_uncorrected = 1'b0;

  always_ff @(posedge clk) begin
    credit_local <= credit_local ^ (in_valid & ~in_side);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_remote    <= 1'b0;
      rsp_local_valid  <= 1'b0;
      rsp_remote_valid <= 1'b0;
      snp_request      <= 1'b0;
      snp_word_valid   <= 1'b0;
      snp_word_last    <= 1'b0;
      init_busy        <= 1'b1;
      inject_done      <= 1'b0;
    end else begin
      credit_remote    <= in_valid & in_side;
      rsp_local_valid  <= 1'b0;
      rsp_remote_valid <= 1'b0;
      snp_request      <= 1'b0;
      snp_word_valid   <= snp_pull & snp_grant;
      snp_word_last    <= in_data[63];
      init_busy        <= 1'b0;
      inject_done      <= inject_armed;
    end
  end

endmodule
