// ----------------------------------------------------------------------
// wdir_xbar_arbiter.sv  Bank arbiter over two sides of two queues
// ----------------------------------------------------------------------

module wdir_xbar_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic [3:0] urgent,
  output logic [3:0] grant
);

  logic [3:0] candidates;
  logic [1:0] side_has;
  logic       side;
  logic [1:0] pair;
  logic       queue;
  logic       side_next;
  logic [1:0] queue_next;

  // ------------------------------------------------------------------
  // Grant
  // ------------------------------------------------------------------

  // Each side has its own credits, so the rotation is kept for each
  // side apart: a grant on one side never moves the turn of a queue on
  // the other, which a single rotation over all four queues would do
  // while one side waits for a credit. Aged heads are served first
  // (priority aging, Arbitration Interview Questions, section 1).
  assign candidates = (|(urgent & request)) ? (urgent & request) : request;
  assign side_has   = {|candidates[3:2], |candidates[1:0]};
  assign side       = (&side_has) ? side_next : side_has[1];
  assign pair       = side ? candidates[3:2] : candidates[1:0];
  assign queue      = (&pair) ? queue_next[side] : pair[1];

  always_comb begin
    grant = '0;
    if (|side_has)
      grant[{side, queue}] = 1'b1;
  end

  // ------------------------------------------------------------------
  // Rotation
  // ------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n) begin
      side_next  <= 1'b0;
      queue_next <= '0;
    end else if (|side_has) begin
      side_next        <= ~side;
      queue_next[side] <= ~queue;
    end

endmodule
