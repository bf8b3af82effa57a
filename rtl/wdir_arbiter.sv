// ----------------------------------------------------------------------
// wdir_arbiter.sv  Round-robin arbiter with an urgent class
// ----------------------------------------------------------------------

module wdir_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic [N-1:0] urgent,
  input  logic         advance,
  output logic [N-1:0] grant
);

  localparam int INDEX_BITS = $clog2(N);

  logic [INDEX_BITS-1:0] pointer;
  logic [N-1:0]          candidates;
  logic [INDEX_BITS-1:0] winner;

  // ------------------------------------------------------------------
  // Grant
  // ------------------------------------------------------------------

  // Urgent requesters are served first and share the same rotation, so
  // an aged requester waits at most for the other aged ones (priority
  // aging, Arbitration Interview Questions, section 4).
  always_comb begin
    logic                  found;
    logic [INDEX_BITS-1:0] index;

    candidates = (|(urgent & request)) ? (urgent & request) : request;
    grant      = '0;
    winner     = '0;
    found      = 1'b0;
    for (int offset = 0; offset < N; offset++) begin
      index = INDEX_BITS'((int'(pointer) + offset) % N);
      if (!found && candidates[index]) begin
        grant[index] = 1'b1;
        winner       = index;
        found        = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Rotation
  // ------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n)
      pointer <= '0;
    else if (advance && |request)
      pointer <= (int'(winner) == N - 1) ? '0 : winner + 1'b1;

endmodule
