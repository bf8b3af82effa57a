// ------------------------------------------------------------------
// reset_x_tb.sv  Control outputs known after a reset from X
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths of the interface specification, section 10
  localparam int CORE_RESET_CLK_CYCLES  = 64;
  localparam int CORE_RESET_RING_CYCLES = 5;
  localparam int RING_RESET_CYCLES      = 8;

  // Core cycles watched after release: the 260-cycle set
  // initialization and the synchronizers, with room to spare
  localparam int WATCH_CYCLES = 400;

  // ================================================================
  // Clocks and resets
  // ================================================================

  // Both clocks start unknown, like every register. The ring clock
  // starts off the core clock's edges, since the two are asynchronous.
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'bx;
    #0.3 clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'bx;
    #1.7 ring_clk = 1'b0;
    forever #5 ring_clk = ~ring_clk;
  end

  // ================================================================
  // Design
  // ================================================================

  // Valids are low and readies high. Every data input, qualifier and
  // scan input stays unknown throughout, because no control output may
  // depend on them while nothing is transferred.
  logic scan_en   = 1'b0;
  logic test_mode = 1'b0;

`ifdef RESET_SLICE

  localparam int CHAINS = 20;

  logic        lreq_valid    = 1'b0;
  logic        levict_valid  = 1'b0;
  logic        rreq_valid    = 1'b0;
  logic        revict_valid  = 1'b0;
  logic        lrsp_ready    = 1'b1;
  logic        rrsp_ready    = 1'b1;
  logic        snp_ready     = 1'b1;
  logic        snp_ack_valid = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_out_ready = 1'b1;
  logic [63:0] lreq_data     = 'x;
  logic [63:0] levict_data   = 'x;
  logic [63:0] rreq_data     = 'x;
  logic [63:0] revict_data   = 'x;
  logic [11:0] snp_ack_data  = 'x;
  logic        ring_in_first = 1'bx;
  logic        ring_in_last  = 1'bx;
  logic [7:0]  ring_in_data  = 'x;
  logic [CHAINS-1:0] scan_in = 'x;

  wire         lreq_ready, levict_ready, rreq_ready, revict_ready;
  wire         lrsp_valid, rrsp_valid, snp_valid, snp_last;
  wire         ring_in_ready, ring_out_valid, ring_out_first, ring_out_last;
  wire  [63:0] lrsp_data, rrsp_data, snp_data;
  wire  [7:0]  ring_out_data;
  wire  [CHAINS-1:0] scan_out;

  wdir_slice dut (.*);

  localparam int CONTROLS = 12;
  localparam string NAMES [CONTROLS] = '{
    "lreq_ready", "levict_ready", "rreq_ready", "revict_ready",
    "lrsp_valid", "rrsp_valid", "snp_valid", "snp_last",
    "ring_in_ready", "ring_out_valid", "ring_out_first", "ring_out_last"
  };
  wire [CONTROLS-1:0] control = {
    ring_out_last, ring_out_first, ring_out_valid, ring_in_ready,
    snp_last, snp_valid, rrsp_valid, lrsp_valid,
    revict_ready, rreq_ready, levict_ready, lreq_ready
  };

`else

  localparam int CHAINS = 4;

  logic [1:0]  bank_id           = 2'd1;
  logic        in_valid          = 1'b0;
  logic        in_side           = 1'bx;
  logic        in_port           = 1'bx;
  logic [63:0] in_data           = 'x;
  logic        rsp_local_credit  = 1'b0;
  logic        rsp_remote_credit = 1'b0;
  logic        snp_grant         = 1'b0;
  logic        snp_pull          = 1'b0;
  logic        ack_valid         = 1'b0;
  logic [11:0] ack_data          = 'x;
  logic        reinit            = 1'b0;
  logic        inject_armed      = 1'b0;
  logic        inject_sticky     = 1'b0;
  logic        inject_double     = 1'b0;
  logic [5:0]  inject_bit_a      = 'x;
  logic [5:0]  inject_bit_b      = 'x;
  logic [CHAINS-1:0] scan_in     = 'x;

  wire         credit_local, credit_remote;
  wire         rsp_local_valid, rsp_remote_valid;
  wire         snp_request, snp_word_valid, snp_word_last;
  wire         init_busy, lost_present, err_corrected, err_uncorrected, inject_done;
  wire  [63:0] rsp_local_data, rsp_remote_data, snp_word_data;
  wire  [CHAINS-1:0] scan_out;

  wdir_bank dut (
    .clk, .rst_n, .scan_en, .test_mode, .scan_in, .scan_out, .bank_id,
    .in_valid, .in_side, .in_port, .in_data, .credit_local, .credit_remote,
    .rsp_local_valid, .rsp_local_data, .rsp_local_credit,
    .rsp_remote_valid, .rsp_remote_data, .rsp_remote_credit,
    .snp_request, .snp_grant, .snp_pull, .snp_word_valid, .snp_word_last, .snp_word_data,
    .ack_valid, .ack_data, .reinit, .init_busy, .lost_present, .err_corrected, .err_uncorrected,
    .inject_armed, .inject_sticky, .inject_double, .inject_bit_a, .inject_bit_b, .inject_done
  );

  localparam int CONTROLS = 9;
  localparam string NAMES [CONTROLS] = '{
    "credit_local", "credit_remote", "rsp_local_valid", "rsp_remote_valid",
    "snp_request", "snp_word_valid", "snp_word_last", "init_busy", "inject_done"
  };
  wire [CONTROLS-1:0] control = {
    inject_done, init_busy, snp_word_last, snp_word_valid, snp_request,
    rsp_remote_valid, rsp_local_valid, credit_remote, credit_local
  };

`endif

  // ================================================================
  // Resets at their minimum length
  // ================================================================

  // Both resets are low from the start and released off the clock
  // edges, as asynchronous inputs are.
  initial begin
    rst_n = 1'b0;
    fork
      repeat (CORE_RESET_CLK_CYCLES) @(posedge clk);
      repeat (CORE_RESET_RING_CYCLES) @(posedge ring_clk);
    join
    #0.2 rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1.3 ring_rst_n = 1'b1;
  end

  // ================================================================
  // Watch
  // ================================================================

  // Each control output is read at every falling core edge once both
  // resets are released, and the first unknown of each is reported.
  int  first_unknown [CONTROLS];
  int  samples = 0;

  initial begin
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index]) && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
        end
      end
    end
    judge();
    $finish;
  end

  task automatic judge();
    int unknown = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_unknown[index] >= 0) begin
        unknown++;
        $error("%s is unknown %0d cycles after the resets end", NAMES[index], first_unknown[index]);
      end else begin
        $display("%-16s known in all %0d cycles", NAMES[index], samples);
      end
    end
    if (samples != WATCH_CYCLES) begin
      $error("only %0d of %0d cycles were watched", samples, WATCH_CYCLES);
      $display("reset_x: FAIL, the run ended after %0d of %0d cycles", samples, WATCH_CYCLES);
    end else if (unknown) begin
      $display("reset_x: FAIL, %0d of %0d control outputs unknown after reset", unknown, CONTROLS);
    end else begin
      $display("reset_x: PASS, %0d control outputs known for %0d cycles after reset", CONTROLS, samples);
    end
  endtask

endmodule
