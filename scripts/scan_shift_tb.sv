// ------------------------------------------------------------------
// scan_shift_tb.sv  Random pattern shifted through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  // CHAINS, LENGTH, INVERTED and LONGEST, as traced in the netlist
  `include "chains.svh"

  // Each chain is compared over this many shifts once it is full
  localparam int WINDOW = 256;
  localparam int SHIFTS = LONGEST + WINDOW;

  // ================================================================
  // Netlist in scan shift
  // ================================================================

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b1;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  `SCAN_DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
`ifdef SCAN_RING_CLOCK
    .ring_clk   (clk),
    .ring_rst_n (rst_n),
`endif
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ================================================================
  // Shift
  // ================================================================

  bit   sent [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];

  // The input changes and the output is read at the falling edge, so
  // seen[c][n] is the output after n rising edges.
  initial begin
    foreach (sent[chain, shift]) begin
      sent[chain][shift] = 1'($urandom_range(1));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][0];
    end
    for (int shift = 1; shift < SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain]     = sent[chain][shift];
      end
    end
    judge();
    $finish;
  end

  // ================================================================
  // Judgement
  // ================================================================

  // True when every output from shift delay on is the input of delay
  // shifts before, inverted or not
  function automatic bit arrives(int chain, int delay, bit inverted);
    for (int shift = delay; shift < SHIFTS; shift++) begin
      if (seen[chain][shift] !== (sent[chain][shift - delay] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  measured = -1;
      bit  measured_inverted;
      int  wrong = 0;
      int  unknown = 0;
      for (int shift = LENGTH[chain]; shift < SHIFTS; shift++) begin
        if ($isunknown(seen[chain][shift])) begin
          unknown++;
        end else if (seen[chain][shift] !== (sent[chain][shift - LENGTH[chain]] ^ INVERTED[chain])) begin
          wrong++;
        end
      end
      for (int delay = 1; delay <= SHIFTS - 32 && measured < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && measured < 0; inverted++) begin
          if (arrives(chain, delay, 1'(inverted))) begin
            measured          = delay;
            measured_inverted = 1'(inverted);
          end
        end
      end
      if (wrong == 0 && unknown == 0) begin
        $display("chain %2d  %5d flops  %s  pattern arrives intact (%0d bits)", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "true    ", SHIFTS - LENGTH[chain]);
      end else begin
        failed++;
        if (measured < 0) begin
          $error("chain %0d: traced %0d flops %s, the pattern never arrives (%0d bits wrong, %0d unknown)",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "true", wrong, unknown);
        end else begin
          $error("chain %0d: traced %0d flops %s, the pattern arrives after %0d shifts %s",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "true",
                 measured, measured_inverted ? "inverted" : "true");
        end
      end
    end
    if (failed) begin
      $display("scan_shift: FAIL, %0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains shift, the longest %0d flops", CHAINS, LONGEST);
    end
  endtask

endmodule
