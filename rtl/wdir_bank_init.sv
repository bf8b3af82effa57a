// ----------------------------------------------------------------------
// wdir_bank_init.sv  Set initializer, re-initialization and status
// ----------------------------------------------------------------------

module wdir_bank_init
  import wdir_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                reinit,
  input  logic                pipeline_empty,
  input  logic                lost_found,

  output logic                hold,
  output logic                init_active,
  output logic [SET_BITS-1:0] init_set,

  output logic                init_busy,
  output logic                lost_present
);

  logic reinit_q;
  logic waiting;
  logic start;
  logic finish;

  // A re-initialization waits for the transactions in flight
  assign start  = waiting && pipeline_empty;
  assign finish = init_active && init_set == SET_BITS'(SETS - 1);
  assign hold   = waiting || init_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinit_q     <= 1'b0;
      waiting      <= 1'b0;
      init_active  <= 1'b1;
      init_set     <= '0;
      init_busy    <= 1'b1;
      lost_present <= 1'b0;
    end else begin
      reinit_q <= reinit;

      if (reinit_q) begin
        waiting <= 1'b1;
      end else if (start) begin
        waiting <= 1'b0;
      end

      if (start) begin
        init_active <= 1'b1;
        init_set    <= '0;
      end else if (finish) begin
        init_active <= 1'b0;
      end else if (init_active) begin
        init_set <= init_set + 1'b1;
      end

      init_busy <= reinit_q || waiting || (init_active && !finish);

      if (start) begin
        lost_present <= 1'b0;
      end else if (lost_found) begin
        lost_present <= 1'b1;
      end
    end
  end

endmodule
