// ----------------------------------------------------------------------
// wdir_bank_inject.sv  Error injection into written entries
// ----------------------------------------------------------------------

module wdir_bank_inject
  import wdir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 inject_armed,
  input  logic                 inject_sticky,
  input  logic                 inject_double,
  input  logic [5:0]           inject_bit_a,
  input  logic [5:0]           inject_bit_b,

  input  logic                 inject_now,
  output logic                 inject_enable,
  output logic [WORD_BITS-1:0] flip_mask,
  output logic                 inject_done
);

  // ====================================================================
  // Port registers
  // ====================================================================

  logic       armed_q;
  logic       sticky_q;
  logic       double_q;
  logic [5:0] bit_a_q;
  logic [5:0] bit_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q  <= 1'b0;
      sticky_q <= 1'b0;
      double_q <= 1'b0;
    end else begin
      armed_q  <= inject_armed;
      sticky_q <= inject_sticky;
      double_q <= inject_double;
    end
  end

  always_ff @(posedge clk) begin
    bit_a_q <= inject_bit_a;
    bit_b_q <= inject_bit_b;
  end

  // ====================================================================
  // One flip for each arming
  // ====================================================================

  // Wait for armed to fall before the next flip, because the register
  // clears it some cycles after inject_done.
  logic spent;

  assign inject_enable = armed_q && !spent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spent       <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_now;
      if (!armed_q) begin
        spent <= 1'b0;
      end else if (inject_now && !sticky_q) begin
        spent <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Flip mask for the write edge
  // ====================================================================

  logic                 flip_double;
  logic [5:0]           flip_a;
  logic [5:0]           flip_b;

  always_ff @(posedge clk) begin
    if (inject_now) begin
      flip_double <= double_q;
      flip_a      <= bit_a_q;
      flip_b      <= bit_b_q;
    end
  end

  always_comb begin
    flip_mask         = '0;
    flip_mask[flip_a] = 1'b1;
    if (flip_double) begin
      flip_mask[flip_b] = 1'b1;
    end
  end

endmodule
