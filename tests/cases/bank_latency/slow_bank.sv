// ----------------------------------------------------------------------
// slow_bank.sv  Bank whose responses leave two cycles late
// ----------------------------------------------------------------------

// The bank's RTL under the name wdir_bank_core, with two more registers
// on both response outputs. It answers in 6 or 7 cycles from its input
// register, and the slice in 11 or 12 from its ports.

module wdir_bank
  import wdir_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic [1:0]             bank_id,
  input  logic                   in_valid,
  input  logic                   in_side,
  input  logic                   in_port,
  input  logic [WORD_BITS-1:0]   in_data,
  output logic                   credit_local,
  output logic                   credit_remote,
  output logic                   rsp_local_valid,
  output logic [WORD_BITS-1:0]   rsp_local_data,
  input  logic                   rsp_local_credit,
  output logic                   rsp_remote_valid,
  output logic [WORD_BITS-1:0]   rsp_remote_data,
  input  logic                   rsp_remote_credit,
  output logic                   snp_request,
  input  logic                   snp_grant,
  input  logic                   snp_pull,
  output logic                   snp_word_valid,
  output logic                   snp_word_last,
  output logic [WORD_BITS-1:0]   snp_word_data,
  input  logic                   ack_valid,
  input  logic [ACK_BITS-1:0]    ack_data,
  input  logic                   reinit,
  output logic                   init_busy,
  output logic                   lost_present,
  output logic                   err_corrected,
  output logic                   err_uncorrected,
  input  logic                   inject_armed,
  input  logic                   inject_sticky,
  input  logic                   inject_double,
  input  logic [5:0]             inject_bit_a,
  input  logic [5:0]             inject_bit_b,
  output logic                   inject_done
);

  logic [1:0]                 local_valid;
  logic [1:0]                 remote_valid;
  logic [1:0][WORD_BITS-1:0]  local_data;
  logic [1:0][WORD_BITS-1:0]  remote_data;

  wdir_bank_core u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .bank_id           (bank_id),
    .in_valid          (in_valid),
    .in_side           (in_side),
    .in_port           (in_port),
    .in_data           (in_data),
    .credit_local      (credit_local),
    .credit_remote     (credit_remote),
    .rsp_local_valid   (local_valid[0]),
    .rsp_local_data    (local_data[0]),
    .rsp_local_credit  (rsp_local_credit),
    .rsp_remote_valid  (remote_valid[0]),
    .rsp_remote_data   (remote_data[0]),
    .rsp_remote_credit (rsp_remote_credit),
    .snp_request       (snp_request),
    .snp_grant         (snp_grant),
    .snp_pull          (snp_pull),
    .snp_word_valid    (snp_word_valid),
    .snp_word_last     (snp_word_last),
    .snp_word_data     (snp_word_data),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .reinit            (reinit),
    .init_busy         (init_busy),
    .lost_present      (lost_present),
    .err_corrected     (err_corrected),
    .err_uncorrected   (err_uncorrected),
    .inject_armed      (inject_armed),
    .inject_sticky     (inject_sticky),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_done       (inject_done)
  );

  always_ff @(posedge clk) begin
    local_valid[1]  <= rst_n && local_valid[0];
    remote_valid[1] <= rst_n && remote_valid[0];
    local_data[1]   <= local_data[0];
    remote_data[1]  <= remote_data[0];
    rsp_local_valid  <= rst_n && local_valid[1];
    rsp_remote_valid <= rst_n && remote_valid[1];
    rsp_local_data   <= local_data[1];
    rsp_remote_data  <= remote_data[1];
  end

endmodule
