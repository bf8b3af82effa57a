// ----------------------------------------------------------------------
// wdir_bank_decide.sv  Decision, new set and response of stage B
// ----------------------------------------------------------------------

module wdir_bank_decide
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           read_cycle,
  input  logic [1:0]                     bank_id,

  input  logic                           stage_valid,
  input  request_t                       stage_request,
  input  logic                           stage_corrected,
  input  logic                           stage_uncorrectable,

  input  logic [WAYS-1:0][WORD_BITS-1:0] found_entries,
  input  logic [WAYS-1:0][5:0]           found_syndrome,
  input  logic [WAYS-1:0]                found_single,
  input  logic [WAYS-1:0]                found_double,
  input  logic                           found_error_any,
  input  logic                           found_double_any,
  input  logic                           found_single_any,
  input  logic                           found_hit_any,
  input  logic [WAYS-1:0]                found_hit_way,
  input  entry_data_t                    found_hit_entry,
  input  logic [PTRS-1:0]                found_hit_match,
  input  logic                           found_free_any,
  input  logic                           found_victim_any,
  input  logic [WAYS-1:0]                found_allocate_way,
  input  entry_data_t                    found_victim_entry,
  input  logic [WAYS-1:0]                found_lost,
  input  logic                           found_lost_any,
  input  logic [WAYS-1:0]                found_recent,
  input  logic [VICTIM_SLOTS-1:0]        found_pending_match,

  input  logic [VICTIM_SLOTS-1:0]        slot_valid,
  input  logic [VICTIM_SLOTS-1:0]        slot_free,
  input  logic                           inject_enable,

  output logic [SET_BITS-1:0]            decided_set,
  output logic [WAYS-1:0][WORD_BITS-1:0] decided_entries,
  output logic [WAYS/2-1:0]              decided_macro_write,
  output logic [WAYS-1:0]                decided_recent,
  output logic                           decided_recent_write,
  output logic [WAYS-1:0]                decided_inject_way,
  output logic                           decided_response_valid,
  output logic [WORD_BITS-1:0]           decided_response,

  output logic                           victim_push,
  output logic [VICTIM_SLOTS-1:0]        victim_slot,
  output entry_data_t                    victim_entry,
  output logic [7:0]                     victim_order,

  output logic                           inject_now,
  output logic                           lost_found,
  output logic                           err_corrected,
  output logic                           err_uncorrected
);

  logic decide_edge;
  logic replay;

  assign decide_edge = read_cycle && stage_valid;
  assign replay      = found_error_any;

  // ====================================================================
  // Request kind
  // ====================================================================

  logic read;
  logic read_own;
  logic evict;
  logic request;
  logic illegal;
  logic pending;
  logic attribute;
  logic slot_any;

  assign read      = !stage_request.port && stage_request.opcode == OP_READ;
  assign read_own  = !stage_request.port && stage_request.opcode == OP_READ_OWN;
  assign evict     = stage_request.port && stage_request.opcode == OP_EVICT;
  assign request   = read || read_own;
  assign illegal   = !request && !evict;
  assign pending   = request && |(found_pending_match & slot_valid);
  assign attribute = stage_request.private_page || stage_request.read_only;
  assign slot_any  = |slot_free;

  // ====================================================================
  // Hit update
  // ====================================================================

  entry_data_t updated;
  logic        changed;
  logic [2:0]  previous_count;

  wdir_bank_update u_update (
    .entry          (found_hit_entry),
    .pointer_match  (found_hit_match),
    .read           (read),
    .read_own       (read_own),
    .evict          (evict),
    .requester      (stage_request.requester),
    .new_entry      (updated),
    .changed        (changed),
    .previous_count (previous_count)
  );

  // ====================================================================
  // Outcome
  // ====================================================================

  logic [2:0] outcome;
  logic       write_entry;
  logic       allocate;
  logic       mark;
  logic       take_victim;
  logic       report_previous;

  always_comb begin
    outcome         = OUT_EVICT_MISS;
    write_entry     = 1'b0;
    allocate        = 1'b0;
    mark            = 1'b0;
    take_victim     = 1'b0;
    report_previous = 1'b0;
    if (illegal) begin
      outcome = OUT_ILLEGAL;
    end else if (pending) begin
      outcome = OUT_RETRY;
    end else if (request && found_hit_any) begin
      outcome         = OUT_GRANT_HIT;
      write_entry     = changed;
      mark            = 1'b1;
      report_previous = 1'b1;
    end else if (request && attribute) begin
      outcome = OUT_UNTRACKED;
    end else if (request && found_free_any) begin
      outcome     = OUT_GRANT_NEW;
      write_entry = 1'b1;
      allocate    = 1'b1;
      mark        = 1'b1;
    end else if (request && !found_victim_any) begin
      outcome = OUT_UNTRACKED;
    end else if (request && !slot_any) begin
      outcome = OUT_RETRY;
    end else if (request) begin
      outcome     = OUT_GRANT_NEW;
      write_entry = 1'b1;
      allocate    = 1'b1;
      mark        = 1'b1;
      take_victim = 1'b1;
    end else if (found_hit_any) begin
      outcome         = OUT_EVICT_HIT;
      write_entry     = changed;
      report_previous = 1'b1;
    end
  end

  // ====================================================================
  // New set
  // ====================================================================

  entry_data_t                    allocated;
  logic [WORD_BITS-1:0]           new_entry;
  logic [WAYS-1:0]                target_way;
  logic [WAYS-1:0]                write_way;
  logic [WAYS-1:0][WORD_BITS-1:0] corrected;
  logic [WAYS-1:0][WORD_BITS-1:0] next_entries;
  logic [WAYS/2-1:0]              next_macro_write;

  always_comb begin
    allocated        = '0;
    allocated.tag    = stage_request.tag;
    allocated.state  = read_own ? ST_OWNED : ST_SHARED1;
    allocated.ptr[0] = stage_request.requester;
  end

  assign new_entry  = encode_entry(allocate ? allocated : updated);
  assign target_way = allocate ? found_allocate_way : found_hit_way;
  assign write_way  = write_entry ? target_way : '0;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    wdir_bank_correct u_correct (
      .entry     (found_entries[way]),
      .syndrome  (found_syndrome[way]),
      .single    (found_single[way]),
      .double    (found_double[way]),
      .corrected (corrected[way])
    );

    assign next_entries[way] = replay         ? corrected[way]
                             : write_way[way] ? new_entry
                             :                  found_entries[way];
  end

  // A write-back touches only the macros that hold a bad way
  for (genvar macro = 0; macro < WAYS / 2; macro++) begin : g_macro
    assign next_macro_write[macro] = replay ? found_single[2*macro] || found_double[2*macro]
                                              || found_single[2*macro+1] || found_double[2*macro+1]
                                            : write_way[2*macro] || write_way[2*macro+1];
  end

  // ====================================================================
  // Replacement word
  // ====================================================================

  logic [WAYS-1:0] mark_way;
  logic [WAYS-1:0] marked;
  logic [WAYS-1:0] next_recent;

  // Mark the way, and clear the others once every usable way is marked
  assign mark_way    = mark ? target_way : '0;
  assign marked      = found_recent | mark_way;
  assign next_recent = mark && &(marked | found_lost) ? mark_way : marked;

  // ====================================================================
  // Response
  // ====================================================================

  logic [7:0]           order;
  logic [WORD_BITS-1:0] response;

  always_comb begin
    response                     = '0;
    response[RSP_ID_LSB +: 8]    = stage_request.id;
    response[RSP_SIDE]           = stage_request.side;
    response[RSP_PORT]           = stage_request.port;
    response[RSP_OUT_LSB +: 3]   = outcome;
    response[RSP_UNCORR]         = stage_uncorrectable;
    response[RSP_UNKNOWN]        = found_lost_any && !found_hit_any && !illegal;
    response[RSP_CORR]           = stage_corrected;
    response[RSP_BANK_LSB +: 2]  = bank_id;
    response[RSP_ORDER_LSB +: 8] = order;
    if (report_previous) begin
      response[RSP_PCOUNT_LSB +: 3]           = previous_count;
      response[RSP_POVERFLOW]                 = found_hit_entry.overflow;
      response[RSP_POWNED]                    = found_hit_entry.state == ST_OWNED;
      response[RSP_PPTR_LSB +: PTRS*PTR_BITS] = found_hit_entry.ptr;
    end
  end

  // ====================================================================
  // Victim sequence and injection
  // ====================================================================

  assign victim_push  = decide_edge && !replay && take_victim;
  assign victim_slot  = slot_free & (~slot_free + VICTIM_SLOTS'(1));
  assign victim_entry = found_victim_entry;
  assign victim_order = order;

  assign inject_now = decide_edge && !replay && write_entry && inject_enable;
  assign lost_found = decide_edge && replay && found_double_any;

  // ====================================================================
  // Decide register
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order                  <= '0;
      decided_macro_write    <= '0;
      decided_recent_write   <= 1'b0;
      decided_inject_way     <= '0;
      decided_response_valid <= 1'b0;
      err_corrected          <= 1'b0;
      err_uncorrected        <= 1'b0;
    end else begin
      decided_macro_write    <= decide_edge ? next_macro_write : '0;
      decided_recent_write   <= decide_edge && !replay && mark;
      decided_inject_way     <= inject_now ? write_way : '0;
      decided_response_valid <= decide_edge && !replay;
      err_corrected          <= decide_edge && replay && found_single_any;
      err_uncorrected        <= decide_edge && replay && found_double_any;
      if (decide_edge && !replay) begin
        order <= order + 8'd1;
      end
    end
  end

  logic decide_clk;

  wdir_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_edge),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decided_set      <= stage_request.set;
    decided_entries  <= next_entries;
    decided_recent   <= replay ? found_recent : next_recent;
    decided_response <= response;
  end

endmodule
