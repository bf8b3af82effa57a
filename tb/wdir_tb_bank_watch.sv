// ----------------------------------------------------------------------
// wdir_tb_bank_watch.sv  Monitor bound to the ports of every bank
// ----------------------------------------------------------------------

module wdir_tb_bank_watch
  import wdir_tb_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  bank_id,
  input  logic        in_valid,
  input  logic        in_side,
  input  logic        in_port,
  input  logic [63:0] in_data,
  input  logic        rsp_local_valid,
  input  logic [63:0] rsp_local_data,
  input  logic        rsp_remote_valid,
  input  logic [63:0] rsp_remote_data
);

  initial
    bank_watchers++;

  // Every port of the bank is stable at the falling edge, in the netlists
  // as in the RTL
  always @(negedge clk) begin
    if (bank_watch && in_valid === 1'b1)
      note(0, in_side, in_port, in_data);
    if (bank_watch && rsp_local_valid === 1'b1)
      note(1, 0, 0, rsp_local_data);
    if (bank_watch && rsp_remote_valid === 1'b1)
      note(1, 1, 0, rsp_remote_data);
  end

  function automatic void note(bit response, bit side, bit port, logic [63:0] word);
    wdir_tb_bank_report seen = new();
    seen.bank = bank_id;
    seen.response = response;
    seen.side = side;
    seen.port = port;
    seen.word = word;
    bank_reports.push_back(seen);
  endfunction

endmodule

// Only the bank's ports are connected, which its netlists keep
bind wdir_bank wdir_tb_bank_watch u_watch (
  .clk              (clk),
  .bank_id          (bank_id),
  .in_valid         (in_valid),
  .in_side          (in_side),
  .in_port          (in_port),
  .in_data          (in_data),
  .rsp_local_valid  (rsp_local_valid),
  .rsp_local_data   (rsp_local_data),
  .rsp_remote_valid (rsp_remote_valid),
  .rsp_remote_data  (rsp_remote_data)
);
