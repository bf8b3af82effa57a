// ----------------------------------------------------------------------
// wdir_slice.sv  Directory slice top level
// ----------------------------------------------------------------------

module wdir_slice
  import wdir_pkg::*;
(
  // Local request
  input  logic                   lreq_valid,
  output logic                   lreq_ready,
  input  logic [63:0]            lreq_data,

  // Local eviction
  input  logic                   levict_valid,
  output logic                   levict_ready,
  input  logic [63:0]            levict_data,

  // Local response
  output logic                   lrsp_valid,
  input  logic                   lrsp_ready,
  output logic [63:0]            lrsp_data,

  // Remote request
  input  logic                   rreq_valid,
  output logic                   rreq_ready,
  input  logic [63:0]            rreq_data,

  // Remote eviction
  input  logic                   revict_valid,
  output logic                   revict_ready,
  input  logic [63:0]            revict_data,

  // Remote response
  output logic                   rrsp_valid,
  input  logic                   rrsp_ready,
  output logic [63:0]            rrsp_data,

  // Snoop
  output logic                   snp_valid,
  input  logic                   snp_ready,
  output logic                   snp_last,
  output logic [63:0]            snp_data,
  input  logic                   snp_ack_valid,
  input  logic [ACK_BITS-1:0]    snp_ack_data,

  // Ring
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic                   ring_in_first,
  input  logic                   ring_in_last,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic                   ring_out_first,
  output logic                   ring_out_last,
  output logic [7:0]             ring_out_data,

  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int QUEUES = 4;
  localparam int BANKS  = 4;

  logic                        core_rst_n;
  logic                        ring_reset_n;

  // Queues to crossbar, indexed {side, port}
  logic [QUEUES-1:0]           queue_valid;
  logic [QUEUES-1:0]           queue_ready;
  logic [QUEUES-1:0][63:0]     queue_data;
  logic [QUEUES-1:0][3:0]      slot_load;
  logic [QUEUES-1:0][63:0]     slot_data;
  logic [QUEUES-1:0][3:0]      slot_full;

  // Bank partition interface
  logic [BANKS-1:0]            bank_in_valid;
  logic [BANKS-1:0]            bank_in_side;
  logic [BANKS-1:0]            bank_in_port;
  logic [BANKS-1:0][63:0]      bank_in_data;
  logic [BANKS-1:0]            credit_local;
  logic [BANKS-1:0]            credit_remote;
  logic [BANKS-1:0]            rsp_local_valid;
  logic [BANKS-1:0][63:0]      rsp_local_data;
  logic [BANKS-1:0]            rsp_local_credit;
  logic [BANKS-1:0]            rsp_remote_valid;
  logic [BANKS-1:0][63:0]      rsp_remote_data;
  logic [BANKS-1:0]            rsp_remote_credit;
  logic [BANKS-1:0]            snp_request;
  logic [BANKS-1:0]            snp_grant;
  logic [BANKS-1:0]            snp_pull;
  logic [BANKS-1:0]            snp_word_valid;
  logic [BANKS-1:0]            snp_word_last;
  logic [BANKS-1:0][63:0]      snp_word_data;
  logic                        ack_valid;
  logic [ACK_BITS-1:0]         ack_data;
  logic [BANKS-1:0]            reinit;
  logic [BANKS-1:0]            init_busy;
  logic [BANKS-1:0]            lost_present;
  logic [BANKS-1:0]            err_corrected;
  logic [BANKS-1:0]            err_uncorrected;
  logic [BANKS-1:0]            inject_armed;
  logic                        inject_sticky;
  logic                        inject_double;
  logic [5:0]                  inject_bit_a;
  logic [5:0]                  inject_bit_b;
  logic [BANKS-1:0]            inject_done;

  // Register file
  logic [7:0]                  age_limit;
  logic                        banks_ready;
  logic                        access_request;
  logic                        access_write;
  logic [7:0]                  access_address;
  logic [31:0]                 access_wdata;
  logic                        access_ack;
  logic [31:0]                 access_rdata;
  logic                        access_bad_address;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  wdir_reset_sync u_core_reset (
    .clk        (clk),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  wdir_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_port_n (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n      (ring_reset_n)
  );

  // ------------------------------------------------------------------
  // Request queues
  // ------------------------------------------------------------------

  assign queue_valid = {revict_valid, rreq_valid, levict_valid, lreq_valid};
  assign queue_data  = {revict_data, rreq_data, levict_data, lreq_data};

  assign lreq_ready   = queue_ready[0];
  assign levict_ready = queue_ready[1];
  assign rreq_ready   = queue_ready[2];
  assign revict_ready = queue_ready[3];

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    wdir_port_queue u_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .enable     (banks_ready),
      .port_valid (queue_valid[q]),
      .port_ready (queue_ready[q]),
      .port_data  (queue_data[q]),
      .slot_load  (slot_load[q]),
      .slot_data  (slot_data[q]),
      .slot_full  (slot_full[q])
    );
  end

  // ------------------------------------------------------------------
  // Crossbar
  // ------------------------------------------------------------------

  wdir_xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .age_limit     (age_limit),
    .slot_load     (slot_load),
    .slot_data     (slot_data),
    .slot_full     (slot_full),
    .bank_valid    (bank_in_valid),
    .bank_side     (bank_in_side),
    .bank_port     (bank_in_port),
    .bank_data     (bank_in_data),
    .credit_local  (credit_local),
    .credit_remote (credit_remote)
  );

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  wdir_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .bank_id           (2'd0),
    .in_valid          (bank_in_valid[0]),
    .in_side           (bank_in_side[0]),
    .in_port           (bank_in_port[0]),
    .in_data           (bank_in_data[0]),
    .credit_local      (credit_local[0]),
    .credit_remote     (credit_remote[0]),
    .rsp_local_valid   (rsp_local_valid[0]),
    .rsp_local_data    (rsp_local_data[0]),
    .rsp_local_credit  (rsp_local_credit[0]),
    .rsp_remote_valid  (rsp_remote_valid[0]),
    .rsp_remote_data   (rsp_remote_data[0]),
    .rsp_remote_credit (rsp_remote_credit[0]),
    .snp_request       (snp_request[0]),
    .snp_grant         (snp_grant[0]),
    .snp_pull          (snp_pull[0]),
    .snp_word_valid    (snp_word_valid[0]),
    .snp_word_last     (snp_word_last[0]),
    .snp_word_data     (snp_word_data[0]),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .reinit            (reinit[0]),
    .init_busy         (init_busy[0]),
    .lost_present      (lost_present[0]),
    .err_corrected     (err_corrected[0]),
    .err_uncorrected   (err_uncorrected[0]),
    .inject_armed      (inject_armed[0]),
    .inject_sticky     (inject_sticky),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_done       (inject_done[0])
  );

  wdir_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .bank_id           (2'd1),
    .in_valid          (bank_in_valid[1]),
    .in_side           (bank_in_side[1]),
    .in_port           (bank_in_port[1]),
    .in_data           (bank_in_data[1]),
    .credit_local      (credit_local[1]),
    .credit_remote     (credit_remote[1]),
    .rsp_local_valid   (rsp_local_valid[1]),
    .rsp_local_data    (rsp_local_data[1]),
    .rsp_local_credit  (rsp_local_credit[1]),
    .rsp_remote_valid  (rsp_remote_valid[1]),
    .rsp_remote_data   (rsp_remote_data[1]),
    .rsp_remote_credit (rsp_remote_credit[1]),
    .snp_request       (snp_request[1]),
    .snp_grant         (snp_grant[1]),
    .snp_pull          (snp_pull[1]),
    .snp_word_valid    (snp_word_valid[1]),
    .snp_word_last     (snp_word_last[1]),
    .snp_word_data     (snp_word_data[1]),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .reinit            (reinit[1]),
    .init_busy         (init_busy[1]),
    .lost_present      (lost_present[1]),
    .err_corrected     (err_corrected[1]),
    .err_uncorrected   (err_uncorrected[1]),
    .inject_armed      (inject_armed[1]),
    .inject_sticky     (inject_sticky),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_done       (inject_done[1])
  );

  wdir_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .bank_id           (2'd2),
    .in_valid          (bank_in_valid[2]),
    .in_side           (bank_in_side[2]),
    .in_port           (bank_in_port[2]),
    .in_data           (bank_in_data[2]),
    .credit_local      (credit_local[2]),
    .credit_remote     (credit_remote[2]),
    .rsp_local_valid   (rsp_local_valid[2]),
    .rsp_local_data    (rsp_local_data[2]),
    .rsp_local_credit  (rsp_local_credit[2]),
    .rsp_remote_valid  (rsp_remote_valid[2]),
    .rsp_remote_data   (rsp_remote_data[2]),
    .rsp_remote_credit (rsp_remote_credit[2]),
    .snp_request       (snp_request[2]),
    .snp_grant         (snp_grant[2]),
    .snp_pull          (snp_pull[2]),
    .snp_word_valid    (snp_word_valid[2]),
    .snp_word_last     (snp_word_last[2]),
    .snp_word_data     (snp_word_data[2]),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .reinit            (reinit[2]),
    .init_busy         (init_busy[2]),
    .lost_present      (lost_present[2]),
    .err_corrected     (err_corrected[2]),
    .err_uncorrected   (err_uncorrected[2]),
    .inject_armed      (inject_armed[2]),
    .inject_sticky     (inject_sticky),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_done       (inject_done[2])
  );

  wdir_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .bank_id           (2'd3),
    .in_valid          (bank_in_valid[3]),
    .in_side           (bank_in_side[3]),
    .in_port           (bank_in_port[3]),
    .in_data           (bank_in_data[3]),
    .credit_local      (credit_local[3]),
    .credit_remote     (credit_remote[3]),
    .rsp_local_valid   (rsp_local_valid[3]),
    .rsp_local_data    (rsp_local_data[3]),
    .rsp_local_credit  (rsp_local_credit[3]),
    .rsp_remote_valid  (rsp_remote_valid[3]),
    .rsp_remote_data   (rsp_remote_data[3]),
    .rsp_remote_credit (rsp_remote_credit[3]),
    .snp_request       (snp_request[3]),
    .snp_grant         (snp_grant[3]),
    .snp_pull          (snp_pull[3]),
    .snp_word_valid    (snp_word_valid[3]),
    .snp_word_last     (snp_word_last[3]),
    .snp_word_data     (snp_word_data[3]),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .reinit            (reinit[3]),
    .init_busy         (init_busy[3]),
    .lost_present      (lost_present[3]),
    .err_corrected     (err_corrected[3]),
    .err_uncorrected   (err_uncorrected[3]),
    .inject_armed      (inject_armed[3]),
    .inject_sticky     (inject_sticky),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_done       (inject_done[3])
  );

  // ------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------

  // Each merge takes only the bank outputs of its own side, so a response
  // can never be steered to the other side's port (response provenance,
  // Arbitration Failures, section 5).
  wdir_rsp_merge u_local_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bank_valid  (rsp_local_valid),
    .bank_data   (rsp_local_data),
    .bank_credit (rsp_local_credit),
    .port_valid  (lrsp_valid),
    .port_ready  (lrsp_ready),
    .port_data   (lrsp_data)
  );

  wdir_rsp_merge u_remote_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bank_valid  (rsp_remote_valid),
    .bank_data   (rsp_remote_data),
    .bank_credit (rsp_remote_credit),
    .port_valid  (rrsp_valid),
    .port_ready  (rrsp_ready),
    .port_data   (rrsp_data)
  );

  // ------------------------------------------------------------------
  // Snoop port
  // ------------------------------------------------------------------

  wdir_snoop_merge u_snoop_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_request    (snp_request),
    .bank_grant      (snp_grant),
    .bank_pull       (snp_pull),
    .bank_word_valid (snp_word_valid),
    .bank_word_last  (snp_word_last),
    .bank_word_data  (snp_word_data),
    .bank_ack_valid  (ack_valid),
    .bank_ack_data   (ack_data),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .snp_last        (snp_last),
    .snp_data        (snp_data),
    .snp_ack_valid   (snp_ack_valid),
    .snp_ack_data    (snp_ack_data)
  );

  // ------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------

  wdir_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_first      (ring_in_first),
    .ring_in_last       (ring_in_last),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_first     (ring_out_first),
    .ring_out_last      (ring_out_last),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .access_bad_address (access_bad_address)
  );

  wdir_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .access_bad_address (access_bad_address),
    .init_busy          (init_busy),
    .lost_present       (lost_present),
    .err_corrected      (err_corrected),
    .err_uncorrected    (err_uncorrected),
    .inject_done        (inject_done),
    .reinit             (reinit),
    .inject_armed       (inject_armed),
    .inject_sticky      (inject_sticky),
    .inject_double      (inject_double),
    .inject_bit_a       (inject_bit_a),
    .inject_bit_b       (inject_bit_b),
    .age_limit          (age_limit),
    .banks_ready        (banks_ready)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // Chains 16 to 19 of the top are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:4*BANKS] = '0;

endmodule
