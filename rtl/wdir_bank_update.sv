// ----------------------------------------------------------------------
// wdir_bank_update.sv  Sharer pointer update of a hit entry
// ----------------------------------------------------------------------

module wdir_bank_update
  import wdir_pkg::*;
  import wdir_bank_pkg::*;
(
  input  entry_data_t          entry,
  input  logic [PTRS-1:0]      pointer_match,
  input  logic                 read,
  input  logic                 read_own,
  input  logic                 evict,
  input  logic [PTR_BITS-1:0]  requester,

  output entry_data_t          new_entry,
  output logic                 changed,
  output logic [2:0]           previous_count
);

  // ====================================================================
  // Entry as found
  // ====================================================================

  logic            shared;
  logic            owned;
  logic            overflow;
  logic [PTRS-1:0] in_use;
  logic [PTRS-1:0] listed;
  logic            listed_any;
  logic            owner_self;

  assign shared     = entry.state >= ST_SHARED1 && entry.state <= ST_SHARED4;
  assign owned      = entry.state == ST_OWNED;
  assign overflow   = shared && entry.overflow;
  assign owner_self = owned && pointer_match[0];

  for (genvar j = 0; j < PTRS; j++) begin : g_listed
    assign in_use[j] = entry.state > 3'(j);
    assign listed[j] = shared && !overflow && in_use[j] && pointer_match[j];
  end

  assign listed_any     = |listed;
  assign previous_count = shared ? entry.state : {2'b00, owned};

  // ====================================================================
  // New entries
  // ====================================================================

  entry_data_t appended;
  entry_data_t widened;
  entry_data_t joined;
  entry_data_t taken;
  entry_data_t removed;

  // Read by a new sharer
  always_comb begin
    appended       = entry;
    appended.state = entry.state + 3'd1;
    for (int j = 0; j < PTRS; j++) begin
      if (entry.state == 3'(j)) begin
        appended.ptr[j] = requester;
      end
    end
  end

  always_comb begin
    widened          = entry;
    widened.overflow = 1'b1;
  end

  // Read of a line owned by another requester
  always_comb begin
    joined          = entry;
    joined.state    = ST_SHARED2;
    joined.overflow = 1'b0;
    joined.ptr[1]   = requester;
    joined.ptr[2]   = '0;
    joined.ptr[3]   = '0;
  end

  // Read for ownership
  always_comb begin
    taken        = '0;
    taken.tag    = entry.tag;
    taken.state  = ST_OWNED;
    taken.ptr[0] = requester;
  end

  // Eviction by a listed sharer, later pointers move down one place
  logic [PTRS-1:0] after_listed;

  for (genvar j = 0; j < PTRS; j++) begin : g_after
    assign after_listed[j] = |listed[j:0];
  end

  always_comb begin
    removed       = entry;
    removed.state = entry.state - 3'd1;
    for (int j = 0; j < PTRS - 1; j++) begin
      if (after_listed[j]) begin
        removed.ptr[j] = entry.ptr[j+1];
      end
    end
    removed.ptr[PTRS-1] = '0;
    if (entry.state == ST_SHARED1) begin
      removed = '0;
    end
  end

  // ====================================================================
  // Transition
  // ====================================================================

  always_comb begin
    new_entry = entry;
    changed   = 1'b0;
    if (read) begin
      if (shared && !overflow && !listed_any) begin
        new_entry = entry.state == ST_SHARED4 ? widened : appended;
        changed   = 1'b1;
      end else if (owned && !owner_self) begin
        new_entry = joined;
        changed   = 1'b1;
      end
    end else if (read_own) begin
      if (!owner_self) begin
        new_entry = taken;
        changed   = 1'b1;
      end
    end else if (evict) begin
      if (listed_any) begin
        new_entry = removed;
        changed   = 1'b1;
      end else if (owner_self) begin
        new_entry = '0;
        changed   = 1'b1;
      end
    end
  end

endmodule
