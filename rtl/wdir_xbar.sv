// ----------------------------------------------------------------------
// wdir_xbar.sv  Staging slots, bank arbiters and 4x4 crossbar
// ----------------------------------------------------------------------

module wdir_xbar
  import wdir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       age_limit,

  // Queues, indexed {side, port}
  input  logic [3:0][3:0]  slot_load,
  input  logic [3:0][63:0] slot_data,
  output logic [3:0][3:0]  slot_full,

  // Banks
  output logic [3:0]       bank_valid,
  output logic [3:0]       bank_side,
  output logic [3:0]       bank_port,
  output logic [3:0][63:0] bank_data,
  input  logic [3:0]       credit_local,
  input  logic [3:0]       credit_remote
);

  localparam int QUEUES = 4;
  localparam int BANKS  = 4;

  // Staging slots, indexed [queue][bank]
  logic [QUEUES-1:0][BANKS-1:0]       staged;
  logic [QUEUES-1:0][BANKS-1:0][63:0] staged_data;
  logic [QUEUES-1:0][BANKS-1:0][7:0]  wait_left;
  logic [QUEUES-1:0][BANKS-1:0]       aged;

  // Credits, indexed [bank][side]
  logic [BANKS-1:0][1:0]              credit_return;
  logic [BANKS-1:0][1:0][1:0]         credits;
  logic [BANKS-1:0][1:0]              credit_ok;

  logic [BANKS-1:0][QUEUES-1:0]       request;
  logic [BANKS-1:0][QUEUES-1:0]       urgent;
  logic [BANKS-1:0][QUEUES-1:0]       grant;
  logic [BANKS-1:0]                   send;

  // ------------------------------------------------------------------
  // Staging slots
  // ------------------------------------------------------------------

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic        slot_clk;
      logic [63:0] slot_word;

      wdir_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load[q][b]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot_word <= slot_data[q];

      assign staged_data[q][b] = slot_word;

      // The queue loads a slot only while it is empty, and the arbiter
      // takes only full slots, so load and grant never meet. The aged flag
      // is kept beside the count to keep the compare out of arbitration.
      always_ff @(posedge clk)
        if (!rst_n) begin
          staged[q][b]    <= 1'b0;
          wait_left[q][b] <= '0;
          aged[q][b]      <= 1'b0;
        end else if (slot_load[q][b]) begin
          staged[q][b]    <= 1'b1;
          wait_left[q][b] <= age_limit;
          aged[q][b]      <= age_limit == '0;
        end else begin
          if (grant[b][q])
            staged[q][b] <= 1'b0;
          if (wait_left[q][b] != '0)
            wait_left[q][b] <= wait_left[q][b] - 1'b1;
          if (wait_left[q][b] == 8'd1)
            aged[q][b] <= 1'b1;
        end

      assign slot_full[q][b] = staged[q][b];
      assign request[b][q]   = staged[q][b] & credit_ok[b][q / 2];
      assign urgent[b][q]    = aged[q][b];
    end
  end

  // ------------------------------------------------------------------
  // Input credits
  // ------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n)
      credit_return <= '0;
    else
      for (int b = 0; b < BANKS; b++) begin
        credit_return[b][SIDE_LOCAL]  <= credit_local[b];
        credit_return[b][SIDE_REMOTE] <= credit_remote[b];
      end

  // A returned credit is usable in the cycle after its pulse is captured
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    for (genvar s = 0; s < 2; s++) begin : g_side
      assign credit_ok[b][s] = (credits[b][s] != '0) | credit_return[b][s];

      always_ff @(posedge clk)
        if (!rst_n)
          credits[b][s] <= 2'(INPUT_CREDITS);
        else
          credits[b][s] <= credits[b][s] + {1'b0, credit_return[b][s]} - {1'b0, grant[b][2*s] | grant[b][2*s+1]};
    end
  end

  // ------------------------------------------------------------------
  // Arbiters and output registers
  // ------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_output
    logic        output_clk;
    logic [63:0] selected;
    logic        side_bit;
    logic        port_bit;
    logic [63:0] word;

    wdir_xbar_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .urgent  (urgent[b]),
      .grant   (grant[b])
    );

    assign send[b] = |grant[b];

    always_comb begin
      selected = '0;
      for (int q = 0; q < QUEUES; q++)
        selected = selected | ({64{grant[b][q]}} & staged_data[q][b]);
    end

    wdir_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (send[b]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      side_bit <= grant[b][2] | grant[b][3];
      port_bit <= grant[b][1] | grant[b][3];
      word     <= selected;
    end

    assign bank_side[b] = side_bit;
    assign bank_port[b] = port_bit;
    assign bank_data[b] = word;

    always_ff @(posedge clk)
      if (!rst_n)
        bank_valid[b] <= 1'b0;
      else
        bank_valid[b] <= send[b];
  end

endmodule
