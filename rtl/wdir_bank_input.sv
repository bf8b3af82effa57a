// ----------------------------------------------------------------------
// wdir_bank_input.sv  Input register and side buffers of the bank
// ----------------------------------------------------------------------

module wdir_bank_input
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_side,
  input  logic                 in_port,
  input  logic [WORD_BITS-1:0] in_data,

  input  logic [1:0]           pop,
  output logic                 arrival_valid,
  output request_t             arrival,
  output logic [1:0]           front_valid,
  output request_t [1:0]       front,
  output logic [1:0]           front_valid_next,
  output logic                 remote_front_older,

  output logic                 credit_local,
  output logic                 credit_remote
);

  localparam int DEPTH = INPUT_CREDITS;

  // ====================================================================
  // Input register
  // ====================================================================

  logic       arrived_valid;
  request_t   arrived;
  logic [3:0] arrived_stamp;
  logic [3:0] next_stamp;
  logic       arrived_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
      next_stamp    <= '0;
    end else begin
      arrived_valid <= in_valid;
      if (in_valid) begin
        next_stamp <= next_stamp + 4'd1;
      end
    end
  end

  wdir_clock_gate u_arrived_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (arrived_clk)
  );

  always_ff @(posedge arrived_clk) begin
    arrived       <= unpack_request(in_side, in_port, in_data);
    arrived_stamp <= next_stamp;
  end

  // ====================================================================
  // Side buffers
  // ====================================================================

  // Each side keeps its own order in a shifting buffer. Stamps count
  // arrivals and order the heads of the two sides.

  logic [1:0][3:0] front_stamp;

  for (genvar side = 0; side < 2; side++) begin : g_side

    request_t [DEPTH-1:0]      entry;
    logic     [DEPTH-1:0][3:0] stamp;
    logic     [1:0]            count;
    logic                      from_buffer;
    logic                      take_buffer;
    logic                      push;
    logic     [DEPTH-1:0]      load;
    logic     [DEPTH-1:0]      entry_clk;

    assign from_buffer            = count != 2'd0;
    assign front_valid[side]      = from_buffer;
    assign front[side]            = entry[0];
    assign front_valid_next[side] = from_buffer || (arrived_valid && arrived.side == 1'(side));
    assign front_stamp[side]      = from_buffer ? stamp[0] : arrived_stamp;

    assign take_buffer = pop[side] && from_buffer;
    assign push        = arrived_valid && arrived.side == 1'(side) && !(pop[side] && !from_buffer);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count - {1'b0, take_buffer} + {1'b0, push};
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry

      // Shift on a pop, and the arrival goes in behind the last entry
      assign load[i] = take_buffer || (push && i == int'(count));

      wdir_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[i])
      );

      if (i == DEPTH - 1) begin : g_last
        always_ff @(posedge entry_clk[i]) begin
          entry[i] <= arrived;
          stamp[i] <= arrived_stamp;
        end
      end else begin : g_inner
        logic refill;
        assign refill = push && (i + 1) == int'(count);
        always_ff @(posedge entry_clk[i]) begin
          if (take_buffer && !refill) begin
            entry[i] <= entry[i+1];
            stamp[i] <= stamp[i+1];
          end else begin
            entry[i] <= arrived;
            stamp[i] <= arrived_stamp;
          end
        end
      end

    end

  end

  // ====================================================================
  // Age between the fronts
  // ====================================================================

  // Valid at a write edge, where nothing pops, for the fronts after it.
  // At most six transfers wait, so the stamp difference stays below 8.
  logic [3:0] stamp_difference;

  assign stamp_difference   = front_stamp[0] - front_stamp[1];
  assign remote_front_older = !stamp_difference[3];

  assign arrival_valid = arrived_valid;
  assign arrival       = arrived;

  // ====================================================================
  // Credits
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_local  <= 1'b0;
      credit_remote <= 1'b0;
    end else begin
      credit_local  <= pop[0];
      credit_remote <= pop[1];
    end
  end

endmodule
