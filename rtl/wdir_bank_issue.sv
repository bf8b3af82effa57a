// ----------------------------------------------------------------------
// wdir_bank_issue.sv  Read slot, issue choice, replay and bypass
// ----------------------------------------------------------------------

module wdir_bank_issue
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,

  input  logic                 arrival_valid,
  input  request_t             arrival,
  input  logic [1:0]           front_valid,
  input  request_t [1:0]       front,
  input  logic [1:0]           front_valid_next,
  input  logic                 remote_front_older,
  output logic [1:0]           pop,

  input  logic [1:0][1:0]      response_waiting,
  input  logic [3:0]           snoop_free,

  input  logic                 error_any,
  input  logic                 single_any,
  input  logic                 double_any,
  input  logic                 needs_victim,

  output logic                 read_cycle,
  output logic                 issue_valid,
  output logic [SET_BITS-1:0]  issue_set,

  output logic                 stage_valid,
  output request_t             stage_request,
  output logic                 stage_bypass,
  output logic                 stage_corrected,
  output logic                 stage_uncorrectable
);

  // ====================================================================
  // Read slot
  // ====================================================================

  // Reads take the even edges and writes the odd ones. read_cycle is high
  // in the cycle that ends at a read edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= !read_cycle;
    end
  end

  // ====================================================================
  // Choice
  // ====================================================================

  // Only the input register and replay can change the choice between a
  // write edge and the read edge after it. The oldest ready buffer front
  // is therefore chosen at the write edge, which keeps the macro address
  // behind a few multiplexers with registered selects. A front is older
  // than the input register, which always holds the youngest transfer.
  logic [1:0] room;
  logic [1:0] room_q;
  logic [1:0] front_ready;
  logic       chosen_valid;
  logic       chosen_side;

  // The transfer ahead still owes its response
  for (genvar side = 0; side < 2; side++) begin : g_room
    logic [2:0] owed;
    assign owed              = {1'b0, response_waiting[side]} + {2'b0, stage_valid && stage_request.side == 1'(side)};
    assign room[side]        = owed < 3'(RSP_DEPTH);
    assign front_ready[side] = front_valid_next[side] && room[side];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q       <= '0;
      chosen_valid <= 1'b0;
      chosen_side  <= 1'b0;
    end else if (!read_cycle) begin
      room_q       <= room;
      chosen_valid <= front_ready != 2'b00;
      chosen_side  <= front_ready[1] && (!front_ready[0] || remote_front_older);
    end
  end

  logic     replay;
  logic     arrival_ready;
  logic     snoop_room;
  logic     issue_new;
  logic     issue_side;
  request_t issue_request;

  assign replay        = stage_valid && error_any;
  assign arrival_ready = arrival_valid && !front_valid[arrival.side] && room_q[arrival.side];
  assign snoop_room    = snoop_free >= (stage_valid && needs_victim ? 4'(2 * PTRS) : 4'(PTRS));
  assign issue_new     = read_cycle && !replay && !hold && snoop_room && (chosen_valid || arrival_ready);
  assign issue_side    = chosen_valid ? chosen_side : arrival.side;

  assign issue_valid   = read_cycle && (replay || issue_new);
  assign issue_request = replay       ? stage_request
                       : chosen_valid ? front[chosen_side]
                       :                arrival;
  assign issue_set     = issue_request.set;

  assign pop[0] = issue_new && !issue_side;
  assign pop[1] = issue_new && issue_side;

  // ====================================================================
  // Stage A request
  // ====================================================================

  logic request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid         <= 1'b0;
      stage_bypass        <= 1'b0;
      stage_corrected     <= 1'b0;
      stage_uncorrectable <= 1'b0;
    end else if (read_cycle) begin
      stage_valid         <= issue_valid;
      stage_bypass        <= issue_valid && stage_valid && issue_set == stage_request.set;
      stage_corrected     <= replay && (stage_corrected || single_any);
      stage_uncorrectable <= replay && (stage_uncorrectable || double_any);
    end
  end

  wdir_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    stage_request <= issue_request;
  end

endmodule
