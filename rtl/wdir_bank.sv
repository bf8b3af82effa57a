// ----------------------------------------------------------------------
// wdir_bank.sv  Directory bank partition
// ----------------------------------------------------------------------

module wdir_bank
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
#(
  parameter int WAYS = BANK_WAYS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic [1:0]             bank_id,

  input  logic                   in_valid,
  input  logic                   in_side,
  input  logic                   in_port,
  input  logic [WORD_BITS-1:0]   in_data,
  output logic                   credit_local,
  output logic                   credit_remote,

  output logic                   rsp_local_valid,
  output logic [WORD_BITS-1:0]   rsp_local_data,
  input  logic                   rsp_local_credit,
  output logic                   rsp_remote_valid,
  output logic [WORD_BITS-1:0]   rsp_remote_data,
  input  logic                   rsp_remote_credit,

  output logic                   snp_request,
  input  logic                   snp_grant,
  input  logic                   snp_pull,
  output logic                   snp_word_valid,
  output logic                   snp_word_last,
  output logic [WORD_BITS-1:0]   snp_word_data,
  input  logic                   ack_valid,
  input  logic [ACK_BITS-1:0]    ack_data,

  input  logic                   reinit,
  output logic                   init_busy,
  output logic                   lost_present,
  output logic                   err_corrected,
  output logic                   err_uncorrected,

  input  logic                   inject_armed,
  input  logic                   inject_sticky,
  input  logic                   inject_double,
  input  logic [5:0]             inject_bit_a,
  input  logic [5:0]             inject_bit_b,
  output logic                   inject_done
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ====================================================================
  // Reset and bank number
  // ====================================================================

  logic       bank_rst_n;
  logic [1:0] bank_id_q;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
    bank_id_q  <= bank_id;
  end

  // ====================================================================
  // Input buffers and issue
  // ====================================================================

  logic                arrival_valid;
  request_t            arrival;
  logic [1:0]          front_valid;
  request_t [1:0]      front;
  logic [1:0]          front_valid_next;
  logic                remote_front_older;
  logic [1:0]          pop;
  logic [1:0][1:0]     response_waiting;
  logic [3:0]          snoop_free;
  logic                hold;
  logic                read_cycle;
  logic                issue_valid;
  logic [SET_BITS-1:0] issue_set;
  logic                stage_valid;
  request_t            stage_request;
  logic                stage_bypass;
  logic                stage_corrected;
  logic                stage_uncorrectable;

  wdir_bank_input u_input (
    .clk                (clk),
    .rst_n              (bank_rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_side            (in_side),
    .in_port            (in_port),
    .in_data            (in_data),
    .pop                (pop),
    .arrival_valid      (arrival_valid),
    .arrival            (arrival),
    .front_valid        (front_valid),
    .front              (front),
    .front_valid_next   (front_valid_next),
    .remote_front_older (remote_front_older),
    .credit_local       (credit_local),
    .credit_remote      (credit_remote)
  );

  logic found_error_any;
  logic found_single_any;
  logic found_double_any;
  logic found_needs_victim;

  wdir_bank_issue u_issue (
    .clk                 (clk),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .hold                (hold),
    .arrival_valid       (arrival_valid),
    .arrival             (arrival),
    .front_valid         (front_valid),
    .front               (front),
    .front_valid_next    (front_valid_next),
    .remote_front_older  (remote_front_older),
    .pop                 (pop),
    .response_waiting    (response_waiting),
    .snoop_free          (snoop_free),
    .error_any           (found_error_any),
    .single_any          (found_single_any),
    .double_any          (found_double_any),
    .needs_victim        (found_needs_victim),
    .read_cycle          (read_cycle),
    .issue_valid         (issue_valid),
    .issue_set           (issue_set),
    .stage_valid         (stage_valid),
    .stage_request       (stage_request),
    .stage_bypass        (stage_bypass),
    .stage_corrected     (stage_corrected),
    .stage_uncorrectable (stage_uncorrectable)
  );

  // ====================================================================
  // Macros
  // ====================================================================

  logic [SET_BITS-1:0]            decided_set;
  logic [WAYS-1:0][WORD_BITS-1:0] decided_entries;
  logic [WAYS/2-1:0]              decided_macro_write;
  logic [WAYS-1:0]                decided_recent;
  logic                           decided_recent_write;
  logic [WAYS-1:0]                decided_inject_way;
  logic [WORD_BITS-1:0]           flip_mask;
  logic                           init_active;
  logic [SET_BITS-1:0]            init_set;
  logic [WAYS-1:0][WORD_BITS-1:0] memory_entries;
  logic [WAYS-1:0]                memory_recent;

  wdir_bank_array #(
    .WAYS (WAYS)
  ) u_array (
    .clk                  (clk),
    .read_cycle           (read_cycle),
    .issue_valid          (issue_valid),
    .issue_set            (issue_set),
    .decided_set          (decided_set),
    .decided_entries      (decided_entries),
    .decided_macro_write  (decided_macro_write),
    .decided_recent       (decided_recent),
    .decided_recent_write (decided_recent_write),
    .decided_inject_way   (decided_inject_way),
    .flip_mask            (flip_mask),
    .init_active          (init_active),
    .init_set             (init_set),
    .memory_entries       (memory_entries),
    .memory_recent        (memory_recent)
  );

  // ====================================================================
  // Stage A
  // ====================================================================

  logic [VICTIM_SLOTS-1:0]        lookup_match;
  logic [WAYS-1:0][WORD_BITS-1:0] found_entries;
  logic [WAYS-1:0][5:0]           found_syndrome;
  logic [WAYS-1:0]                found_single;
  logic [WAYS-1:0]                found_double;
  logic                           found_hit_any;
  logic [WAYS-1:0]                found_hit_way;
  entry_data_t                    found_hit_entry;
  logic [PTRS-1:0]                found_hit_match;
  logic                           found_free_any;
  logic                           found_victim_any;
  logic [WAYS-1:0]                found_allocate_way;
  entry_data_t                    found_victim_entry;
  logic [WAYS-1:0]                found_lost;
  logic                           found_lost_any;
  logic [WAYS-1:0]                found_recent;
  logic [VICTIM_SLOTS-1:0]        found_pending_match;

  wdir_bank_read #(
    .WAYS (WAYS)
  ) u_read (
    .clk                 (clk),
    .scan_en             (scan_en),
    .read_cycle          (read_cycle),
    .stage_valid         (stage_valid),
    .stage_request       (stage_request),
    .stage_bypass        (stage_bypass),
    .memory_entries      (memory_entries),
    .memory_recent       (memory_recent),
    .decided_entries     (decided_entries),
    .decided_recent      (decided_recent),
    .pending_match       (lookup_match),
    .found_entries       (found_entries),
    .found_syndrome      (found_syndrome),
    .found_single        (found_single),
    .found_double        (found_double),
    .found_error_any     (found_error_any),
    .found_single_any    (found_single_any),
    .found_double_any    (found_double_any),
    .found_hit_any       (found_hit_any),
    .found_hit_way       (found_hit_way),
    .found_hit_entry     (found_hit_entry),
    .found_hit_match     (found_hit_match),
    .found_free_any      (found_free_any),
    .found_victim_any    (found_victim_any),
    .found_allocate_way  (found_allocate_way),
    .found_victim_entry  (found_victim_entry),
    .found_needs_victim  (found_needs_victim),
    .found_lost          (found_lost),
    .found_lost_any      (found_lost_any),
    .found_recent        (found_recent),
    .found_pending_match (found_pending_match)
  );

  // ====================================================================
  // Stage B
  // ====================================================================

  logic [VICTIM_SLOTS-1:0] slot_valid;
  logic [VICTIM_SLOTS-1:0] slot_free;
  logic                    inject_enable;
  logic                    decided_response_valid;
  logic [WORD_BITS-1:0]    decided_response;
  logic                    victim_push;
  logic [VICTIM_SLOTS-1:0] victim_slot;
  entry_data_t             victim_entry;
  logic [7:0]              victim_order;
  logic                    inject_now;
  logic                    lost_found;

  wdir_bank_decide #(
    .WAYS (WAYS)
  ) u_decide (
    .clk                    (clk),
    .rst_n                  (bank_rst_n),
    .scan_en                (scan_en),
    .read_cycle             (read_cycle),
    .bank_id                (bank_id_q),
    .stage_valid            (stage_valid),
    .stage_request          (stage_request),
    .stage_corrected        (stage_corrected),
    .stage_uncorrectable    (stage_uncorrectable),
    .found_entries          (found_entries),
    .found_syndrome         (found_syndrome),
    .found_single           (found_single),
    .found_double           (found_double),
    .found_error_any        (found_error_any),
    .found_double_any       (found_double_any),
    .found_single_any       (found_single_any),
    .found_hit_any          (found_hit_any),
    .found_hit_way          (found_hit_way),
    .found_hit_entry        (found_hit_entry),
    .found_hit_match        (found_hit_match),
    .found_free_any         (found_free_any),
    .found_victim_any       (found_victim_any),
    .found_allocate_way     (found_allocate_way),
    .found_victim_entry     (found_victim_entry),
    .found_lost             (found_lost),
    .found_lost_any         (found_lost_any),
    .found_recent           (found_recent),
    .found_pending_match    (found_pending_match),
    .slot_valid             (slot_valid),
    .slot_free              (slot_free),
    .inject_enable          (inject_enable),
    .decided_set            (decided_set),
    .decided_entries        (decided_entries),
    .decided_macro_write    (decided_macro_write),
    .decided_recent         (decided_recent),
    .decided_recent_write   (decided_recent_write),
    .decided_inject_way     (decided_inject_way),
    .decided_response_valid (decided_response_valid),
    .decided_response       (decided_response),
    .victim_push            (victim_push),
    .victim_slot            (victim_slot),
    .victim_entry           (victim_entry),
    .victim_order           (victim_order),
    .inject_now             (inject_now),
    .lost_found             (lost_found),
    .err_corrected          (err_corrected),
    .err_uncorrected        (err_uncorrected)
  );

  // ====================================================================
  // Responses
  // ====================================================================

  logic [1:0] handoff;

  // The decide register hands its response over at the write edge
  assign handoff[0] = decided_response_valid && !read_cycle && decided_response[RSP_SIDE] == SIDE_LOCAL;
  assign handoff[1] = decided_response_valid && !read_cycle && decided_response[RSP_SIDE] == SIDE_REMOTE;

  wdir_bank_response u_response_local (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .handoff      (handoff[0]),
    .handoff_word (decided_response),
    .waiting_next (response_waiting[0]),
    .credit       (rsp_local_credit),
    .rsp_valid    (rsp_local_valid),
    .rsp_data     (rsp_local_data)
  );

  wdir_bank_response u_response_remote (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .handoff      (handoff[1]),
    .handoff_word (decided_response),
    .waiting_next (response_waiting[1]),
    .credit       (rsp_remote_credit),
    .rsp_valid    (rsp_remote_valid),
    .rsp_data     (rsp_remote_data)
  );

  // ====================================================================
  // Victim sequences
  // ====================================================================

  wdir_bank_victim u_victim (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .scan_en        (scan_en),
    .bank_id        (bank_id_q),
    .push           (victim_push),
    .push_slot      (victim_slot),
    .push_set       (stage_request.set),
    .push_entry     (victim_entry),
    .push_order     (victim_order),
    .lookup_tag     (stage_request.tag),
    .lookup_set     (stage_request.set),
    .lookup_match   (lookup_match),
    .slot_valid     (slot_valid),
    .slot_free      (slot_free),
    .snoop_free     (snoop_free),
    .snp_grant      (snp_grant),
    .snp_pull       (snp_pull),
    .snp_request    (snp_request),
    .snp_word_valid (snp_word_valid),
    .snp_word_last  (snp_word_last),
    .snp_word_data  (snp_word_data),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data)
  );

  // ====================================================================
  // Initialization and injection
  // ====================================================================

  logic pipeline_empty;

  assign pipeline_empty = !stage_valid && decided_macro_write == '0 && !decided_recent_write;

  wdir_bank_init u_init (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .reinit         (reinit),
    .pipeline_empty (pipeline_empty),
    .lost_found     (lost_found),
    .hold           (hold),
    .init_active    (init_active),
    .init_set       (init_set),
    .init_busy      (init_busy),
    .lost_present   (lost_present)
  );

  wdir_bank_inject u_inject (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .inject_armed  (inject_armed),
    .inject_sticky (inject_sticky),
    .inject_double (inject_double),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_now    (inject_now),
    .inject_enable (inject_enable),
    .flip_mask     (flip_mask),
    .inject_done   (inject_done)
  );

endmodule
