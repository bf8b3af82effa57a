// ----------------------------------------------------------------------
// wdir_bank_response.sv  Response buffer and credits of one side
// ----------------------------------------------------------------------

module wdir_bank_response
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 handoff,
  input  logic [WORD_BITS-1:0] handoff_word,
  output logic [1:0]           waiting_next,

  input  logic                 credit,
  output logic                 rsp_valid,
  output logic [WORD_BITS-1:0] rsp_data
);

  // ====================================================================
  // Credits
  // ====================================================================

  logic       credit_q;
  logic [1:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits  <= 2'(RSP_CREDITS);
    end else begin
      credit_q <= credit;
      credits  <= credits + {1'b0, credit_q} - {1'b0, send};
    end
  end

  // ====================================================================
  // Buffer
  // ====================================================================

  // A response goes straight to the output register when nothing waits
  logic [1:0]                          waiting;
  logic                                from_buffer;
  logic                                push;
  logic [RSP_DEPTH-1:0][WORD_BITS-1:0] entry;
  logic [RSP_DEPTH-1:0]                entry_clk;

  assign from_buffer = waiting != 2'd0;
  assign send        = credits != 2'd0 && (from_buffer || handoff);
  assign push        = handoff && !(send && !from_buffer);

  assign waiting_next = waiting - {1'b0, send && from_buffer} + {1'b0, push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  for (genvar i = 0; i < RSP_DEPTH; i++) begin : g_entry
    logic load;

    assign load = (send && from_buffer) || (push && i == int'(waiting));

    wdir_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    if (i == RSP_DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        entry[i] <= handoff_word;
      end
    end else begin : g_inner
      logic shift;
      assign shift = send && from_buffer && !(push && (i + 1) == int'(waiting));
      always_ff @(posedge entry_clk[i]) begin
        entry[i] <= shift ? entry[i+1] : handoff_word;
      end
    end
  end

  // ====================================================================
  // Output register
  // ====================================================================

  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send;
    end
  end

  wdir_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rsp_data <= from_buffer ? entry[0] : handoff_word;
  end

endmodule
