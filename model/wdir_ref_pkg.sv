// ----------------------------------------------------------------------
// wdir_ref_pkg.sv  Transaction-level reference model of the slice
// ----------------------------------------------------------------------

package wdir_ref_pkg;

  import wdir_pkg::*;

  localparam int BANKS    = 4;
  localparam int MAX_WAYS = 12;

  // An acknowledge sampled at edge a frees its slot for decisions from edge
  // a+4. A decision is made no earlier than the edge at which its transfer
  // reaches the bank (three after acceptance), and no later than the edge
  // before its response is valid at the port.
  localparam int ACK_DELAY = 4;
  localparam int PATH_IN   = 3;

  // ====================================================================
  // Pending victim
  // ====================================================================

  class wdir_ref_victim;
    int        bank = 0;
    bit [41:0] line = 0;
    bit [7:0]  order = 0;
    longint    decision = 0;
    longint    valid_cycle = 0;
    int        slot = -1;
    bit        acked = 0;
    longint    ack_cycle = 0;
  endclass

  // ====================================================================
  // Expected outcome of one decision
  // ====================================================================

  class wdir_ref_result;
    bit [63:0]      response = 0;
    bit [63:0]      care = 0;
    int             words = 0;
    bit [63:0]      snoop [PTRS];
    wdir_ref_victim victim;
    int             way = -1;
    bit             changed = 0;
  endclass

  // ====================================================================
  // Directory model
  // ====================================================================

  class wdir_ref_model;

    int ways = 8;

    // Entries and replacement words
    bit [28:0]         tag      [BANKS][SETS][MAX_WAYS];
    bit [2:0]          state    [BANKS][SETS][MAX_WAYS];
    bit [5:0]          ptr      [BANKS][SETS][MAX_WAYS][PTRS];
    bit                overflow [BANKS][SETS][MAX_WAYS];
    bit [63:0]         flips    [BANKS][SETS][MAX_WAYS];
    bit [MAX_WAYS-1:0] nru      [BANKS][SETS];

    // Sticky injection, where flips are followed set by set
    bit     relaxed        [BANKS];
    bit     suspect        [BANKS][SETS];
    bit     last_changed   [BANKS][SETS];
    longint last_response  [BANKS][SETS];

    // Pending victims
    wdir_ref_victim pending    [BANKS][$];
    bit [13:0]      early_acks [$];
    longint         early_time [$];
    longint         decisions  [BANKS];

    // Registers in the clk domain
    bit [7:0]  age_limit = 0;
    bit [15:0] corrected   [BANKS];
    bit [15:0] uncorrected [BANKS];
    bit [31:0] inject = 0;

    function new();
      reset();
    endfunction

    // ------------------------------------------------------------------
    // Reset and re-initialization
    // ------------------------------------------------------------------

    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        clear_bank(b);
        pending[b].delete();
        decisions[b] = 0;
        corrected[b] = 0;
        uncorrected[b] = 0;
        relaxed[b] = 0;
      end
      early_acks.delete();
      early_time.delete();
      age_limit = AGE_DEFAULT;
      inject = 0;
    endfunction

    function void clear_bank(int b);
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < MAX_WAYS; w++) begin
          tag[b][s][w] = 0;
          state[b][s][w] = ST_INVALID;
          overflow[b][s][w] = 0;
          flips[b][s][w] = 0;
          for (int p = 0; p < PTRS; p++)
            ptr[b][s][w][p] = 0;
        end
        nru[b][s] = 0;
        suspect[b][s] = 0;
        last_changed[b][s] = 0;
        last_response[b][s] = 0;
      end
    endfunction

    function void reinit(int b);
      clear_bank(b);
    endfunction

    function void set_relaxed(int b, bit on);
      relaxed[b] = on;
      for (int s = 0; s < SETS; s++) begin
        suspect[b][s] = 0;
        last_changed[b][s] = 0;
      end
    endfunction

    // ------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------

    function bit lost_present(int b);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < ways; w++)
          if (state[b][s][w] == ST_LOST)
            return 1;
      return 0;
    endfunction

    function bit set_has_lost(int b, int s);
      for (int w = 0; w < ways; w++)
        if (state[b][s][w] == ST_LOST)
          return 1;
      return 0;
    endfunction

    function int find_way(int b, int s, bit [28:0] t);
      for (int w = 0; w < ways; w++)
        if (state[b][s][w] >= ST_SHARED1 && state[b][s][w] <= ST_OWNED && tag[b][s][w] == t)
          return w;
      return -1;
    endfunction

    function int find_line(bit [41:0] line);
      return find_way(line[1:0], line[9:2], line[41:13]);
    endfunction

    // Sharers of a tracked line, or -1 where the line is in broadcast
    function int count_of(int b, int s, int w);
      if (state[b][s][w] == ST_OWNED)
        return 1;
      if (overflow[b][s][w])
        return -1;
      return state[b][s][w];
    endfunction

    // True where the directory lists the requester for the line
    function bit tracks(bit [41:0] line, bit [5:0] who);
      int b = line[1:0];
      int s = line[9:2];
      int w = find_line(line);
      int n;
      if (w < 0)
        return 0;
      if (overflow[b][s][w])
        return 1;
      n = count_of(b, s, w);
      for (int p = 0; p < n; p++)
        if (ptr[b][s][w][p] == who)
          return 1;
      return 0;
    endfunction

    function int victim_way(int b, int s);
      for (int w = 0; w < ways; w++)
        if (state[b][s][w] != ST_LOST && !nru[b][s][w])
          return w;
      for (int w = 0; w < ways; w++)
        if (state[b][s][w] != ST_LOST)
          return w;
      return -1;
    endfunction

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    function bit [31:0] status_word();
      bit [31:0] value = 0;
      for (int b = 0; b < BANKS; b++)
        value[4+b] = lost_present(b);
      return value;
    endfunction

    function void write_inject(bit [31:0] value);
      inject = value & 32'h003F_3F37;
    endfunction

    // ------------------------------------------------------------------
    // Replacement
    // ------------------------------------------------------------------

    function void touch(int b, int s, int w);
      bit all_set = 1;
      nru[b][s][w] = 1;
      for (int v = 0; v < ways; v++)
        if (state[b][s][v] != ST_LOST && !nru[b][s][v])
          all_set = 0;
      if (all_set) begin
        nru[b][s] = 0;
        nru[b][s][w] = 1;
      end
    endfunction

    // ------------------------------------------------------------------
    // Error correction on the set that a transaction reads
    // ------------------------------------------------------------------

    function void scan_errors(int b, int s, output bit single, output bit double);
      single = 0;
      double = 0;
      for (int w = 0; w < ways; w++) begin
        if ($countones(flips[b][s][w]) == 1)
          single = 1;
        else if (flips[b][s][w] != 0)
          double = 1;
      end
    endfunction

    function bit flips_pending(int b, int s);
      for (int w = 0; w < ways; w++)
        if (flips[b][s][w] != 0)
          return 1;
      return 0;
    endfunction

    function void correct_set(int b, int s);
      for (int w = 0; w < ways; w++) begin
        if ($countones(flips[b][s][w]) > 1) begin
          state[b][s][w] = ST_LOST;
          overflow[b][s][w] = 0;
          for (int p = 0; p < PTRS; p++)
            ptr[b][s][w][p] = 0;
        end
        flips[b][s][w] = 0;
      end
    endfunction

    function void count_errors(int b, bit single, bit double);
      if (single && corrected[b] != 16'hFFFF)
        corrected[b]++;
      if (double && uncorrected[b] != 16'hFFFF)
        uncorrected[b]++;
    endfunction

    // A transaction that must read its set reports exactly what it found.
    // Under a sticky injection the flips are not followed: a flag is
    // allowed where the set may hold a flip, and required where the last
    // change of the set was written before this transfer was accepted.
    function void read_set(int b, int s, longint accept_cycle, bit [63:0] seen, wdir_ref_result r);
      bit single;
      bit double;
      if (relaxed[b]) begin
        single = seen[RSP_CORR] && suspect[b][s];
        if (last_changed[b][s] && last_response[b][s] < accept_cycle)
          single = 1;
        r.response[RSP_CORR] = single;
        if (single)
          suspect[b][s] = 0;
        count_errors(b, single, 0);
        return;
      end
      scan_errors(b, s, single, double);
      r.response[RSP_CORR] = single;
      r.response[RSP_UNCORR] = double;
      correct_set(b, s);
      count_errors(b, single, double);
    endfunction

    // Illegal opcodes and retries of a pending line may or may not read
    // the set. Flags that are seen must be those of a read.
    function void maybe_read_set(int b, int s, longint accept_cycle, bit [63:0] seen, wdir_ref_result r);
      bit single;
      bit double;
      if (relaxed[b]) begin
        single = seen[RSP_CORR] && suspect[b][s];
        r.response[RSP_CORR] = single;
        if (single)
          suspect[b][s] = 0;
        count_errors(b, single, 0);
        return;
      end
      scan_errors(b, s, single, double);
      if (!(single || double) || !(seen[RSP_CORR] || seen[RSP_UNCORR]))
        return;
      read_set(b, s, accept_cycle, seen, r);
    endfunction

    // ------------------------------------------------------------------
    // Acknowledges and pending-table bookkeeping
    // ------------------------------------------------------------------

    // A slot is surely still pending for a decision whose response was
    // valid too early for the acknowledge to have reached the bank
    function bit surely_pending(wdir_ref_victim v, longint valid_cycle);
      return !v.acked || valid_cycle - 1 < v.ack_cycle + ACK_DELAY;
    endfunction

    function void expire(int b, longint accept_cycle);
      for (int i = pending[b].size() - 1; i >= 0; i--)
        if (pending[b][i].acked && accept_cycle + PATH_IN >= pending[b][i].ack_cycle + ACK_DELAY)
          pending[b].delete(i);
    endfunction

    // Acknowledges reach the bank in the order sent, so an entry seen freed
    // also frees every entry acknowledged before it.
    function void free_through(int b, wdir_ref_victim v);
      longint limit = v.ack_cycle;
      for (int i = pending[b].size() - 1; i >= 0; i--)
        if (pending[b][i].acked && pending[b][i].ack_cycle <= limit)
          pending[b].delete(i);
    endfunction

    function void ack(int b, int slot, bit [7:0] order, longint cycle);
      for (int i = 0; i < pending[b].size(); i++) begin
        if (pending[b][i].slot == slot && pending[b][i].order == order && !pending[b][i].acked) begin
          pending[b][i].acked = 1;
          pending[b][i].ack_cycle = cycle;
          return;
        end
      end
      early_acks.push_back({order, slot[1:0], b[1:0], 2'b00});
      early_time.push_back(cycle);
    endfunction

    // Records the slot that the snoop words named. Returns a message where
    // the slot was still held by another sequence.
    function string set_slot(wdir_ref_victim v, int slot);
      string message = "";
      wdir_ref_victim holder;
      v.slot = slot;
      for (int i = 0; i < pending[v.bank].size(); i++)
        if (pending[v.bank][i] != v && pending[v.bank][i].slot == slot)
          holder = pending[v.bank][i];
      if (holder != null) begin
        if (holder.acked && !surely_pending(holder, v.valid_cycle))
          free_through(v.bank, holder);
        else if (holder.decision < v.decision)
          message = $sformatf("slot %0d of bank %0d reused by order %0d while order %0d still pending",
                              slot, v.bank, v.order, holder.order);
      end
      for (int i = 0; i < early_acks.size(); i++) begin
        bit [13:0] key = early_acks[i];
        if (key[3:2] == v.bank && key[5:4] == slot && key[13:6] == v.order) begin
          v.acked = 1;
          v.ack_cycle = early_time[i];
          early_acks.delete(i);
          early_time.delete(i);
          break;
        end
      end
      return message;
    endfunction

    // ------------------------------------------------------------------
    // Snoop words of a victim, slot field left zero
    // ------------------------------------------------------------------

    function void victim_words(int b, int s, int w, bit [7:0] order, wdir_ref_result r);
      bit [63:0] base = 0;
      int n;
      base[SNP_LINE_LSB +: LINE_BITS] = {tag[b][s][w], 3'b000, s[7:0], b[1:0]};
      base[SNP_BANK_LSB +: 2] = b[1:0];
      base[SNP_ORDER_LSB +: 8] = order;
      if (overflow[b][s][w]) begin
        r.words = 1;
        r.snoop[0] = base;
        r.snoop[0][SNP_BROADCAST] = 1;
        return;
      end
      n = count_of(b, s, w);
      r.words = n;
      for (int p = 0; p < n; p++) begin
        r.snoop[p] = base;
        r.snoop[p][SNP_TARGET_LSB +: PTR_BITS] = ptr[b][s][w][p];
        r.snoop[p][SNP_INDEX_LSB +: 2] = p[1:0];
      end
    endfunction

    // ------------------------------------------------------------------
    // Entry updates
    // ------------------------------------------------------------------

    function void fill_prev(int b, int s, int w, wdir_ref_result r);
      int n = (state[b][s][w] == ST_OWNED) ? 1 : state[b][s][w];
      r.response[RSP_PCOUNT_LSB +: 3] = n[2:0];
      r.response[RSP_POVERFLOW] = overflow[b][s][w];
      r.response[RSP_POWNED] = (state[b][s][w] == ST_OWNED);
      for (int p = 0; p < PTRS; p++)
        r.response[RSP_PPTR_LSB + PTR_BITS*p +: PTR_BITS] = ptr[b][s][w][p];
      // Pointers of a broadcast entry are not used, and only ptr0 names
      // an owner.
      if (overflow[b][s][w])
        r.care[RSP_PPTR_LSB +: PTR_BITS*PTRS] = 0;
      else if (state[b][s][w] == ST_OWNED)
        r.care[RSP_PPTR_LSB + PTR_BITS +: PTR_BITS*(PTRS-1)] = 0;
    endfunction

    function void make_owned(int b, int s, int w, bit [5:0] who);
      state[b][s][w] = ST_OWNED;
      overflow[b][s][w] = 0;
      ptr[b][s][w][0] = who;
      for (int p = 1; p < PTRS; p++)
        ptr[b][s][w][p] = 0;
    endfunction

    function bit listed(int b, int s, int w, bit [5:0] who);
      for (int p = 0; p < state[b][s][w] && p < PTRS; p++)
        if (ptr[b][s][w][p] == who)
          return 1;
      return 0;
    endfunction

    function void request_hit(int b, int s, int w, bit own, bit [5:0] who);
      int n = state[b][s][w];
      if (own) begin
        if (!(state[b][s][w] == ST_OWNED && ptr[b][s][w][0] == who))
          make_owned(b, s, w, who);
        return;
      end
      if (state[b][s][w] == ST_OWNED) begin
        if (ptr[b][s][w][0] != who) begin
          state[b][s][w] = ST_SHARED2;
          ptr[b][s][w][1] = who;
        end
        return;
      end
      if (overflow[b][s][w] || listed(b, s, w, who))
        return;
      if (n < PTRS) begin
        ptr[b][s][w][n] = who;
        state[b][s][w] = n + 1;
      end else begin
        overflow[b][s][w] = 1;
      end
    endfunction

    function void eviction_hit(int b, int s, int w, bit [5:0] who);
      int n = state[b][s][w];
      if (overflow[b][s][w])
        return;
      if (state[b][s][w] == ST_OWNED) begin
        if (ptr[b][s][w][0] == who)
          invalidate(b, s, w);
        return;
      end
      for (int p = 0; p < n; p++) begin
        if (ptr[b][s][w][p] != who)
          continue;
        for (int q = p; q < PTRS - 1; q++)
          ptr[b][s][w][q] = ptr[b][s][w][q+1];
        ptr[b][s][w][PTRS-1] = 0;
        if (n == 1)
          invalidate(b, s, w);
        else
          state[b][s][w] = n - 1;
        return;
      end
    endfunction

    function void invalidate(int b, int s, int w);
      state[b][s][w] = ST_INVALID;
      tag[b][s][w] = 0;
      overflow[b][s][w] = 0;
      for (int p = 0; p < PTRS; p++)
        ptr[b][s][w][p] = 0;
    endfunction

    function void allocate(int b, int s, int w, bit [28:0] t, bit own, bit [5:0] who);
      invalidate(b, s, w);
      tag[b][s][w] = t;
      state[b][s][w] = own ? ST_OWNED : ST_SHARED1;
      ptr[b][s][w][0] = who;
    endfunction

    function bit [63:0] entry_image(int b, int s, int w);
      bit [63:0] image = 0;
      image[ENT_TAG_LSB +: TAG_BITS] = tag[b][s][w];
      image[ENT_STATE_LSB +: 3] = state[b][s][w];
      for (int p = 0; p < PTRS; p++)
        image[ENT_PTR_LSB + PTR_BITS*p +: PTR_BITS] = ptr[b][s][w][p];
      image[ENT_OVERFLOW] = overflow[b][s][w];
      return image;
    endfunction

    // Injection into the entry that a transaction changed
    function void inject_into(int b, int s, int w);
      bit [63:0] mask;
      if (!inject[INJ_ARMED] || inject[INJ_BANK_LSB +: 2] != b)
        return;
      if (!relaxed[b]) begin
        mask = 64'd1 << inject[INJ_BIT_A_LSB +: 6];
        if (inject[INJ_DOUBLE])
          mask |= 64'd1 << inject[INJ_BIT_B_LSB +: 6];
        flips[b][s][w] ^= mask;
      end
      if (!inject[INJ_STICKY])
        inject[INJ_ARMED] = 0;
    endfunction

    // ------------------------------------------------------------------
    // One decision of a bank
    // ------------------------------------------------------------------

    // Applies the decision that answered request (from side and port, accepted
    // at accept_cycle) and returns what the response and snoop words must be.
    // seen is the response that the bank gave. It settles only the choices
    // that the specification leaves open: whether an acknowledge had reached
    // the bank, and whether an illegal or retried transfer read its set.
    function wdir_ref_result apply(bit side, bit port, bit [63:0] request,
                                   longint accept_cycle, longint valid_cycle, bit [63:0] seen);
      wdir_ref_result r = new();
      bit [2:0]  op      = request[REQ_OP_LSB +: 3];
      bit        special = request[REQ_PRIVATE] | request[REQ_READ_ONLY];
      bit [5:0]  who     = request[REQ_SRC_LSB +: PTR_BITS];
      bit [41:0] line    = request[REQ_LINE_LSB +: LINE_BITS];
      int        b       = line[1:0];
      int        s       = line[9:2];
      bit [28:0] t       = line[41:13];
      bit [41:0] key     = {t, 3'b000, line[9:0]};
      bit [7:0]  order   = seen[RSP_ORDER_LSB +: 8];
      bit [2:0]  seen_outcome = seen[RSP_OUT_LSB +: 3];
      bit        illegal = port ? (op != OP_EVICT) : (op > OP_READ_OWN);
      wdir_ref_victim match;
      int        w;
      bit [63:0] old_image;

      r.care = '1;
      r.response[RSP_ID_LSB +: 8] = request[REQ_ID_LSB +: 8];
      r.response[RSP_SIDE] = side;
      r.response[RSP_PORT] = port;
      r.response[RSP_BANK_LSB +: 2] = b[1:0];
      r.response[RSP_ORDER_LSB +: 8] = order;

      expire(b, accept_cycle);
      if (!port)
        for (int i = 0; i < pending[b].size(); i++)
          if (pending[b][i].line == key)
            match = pending[b][i];

      // Illegal opcode, even for a pending line, never with sharers unknown
      if (illegal) begin
        r.response[RSP_OUT_LSB +: 3] = OUT_ILLEGAL;
        maybe_read_set(b, s, accept_cycle, seen, r);
        finish(b, s, valid_cycle, r);
        return r;
      end

      // Request for a pending victim line. The line was replaced, so its
      // lookup misses, and sharers_unknown follows the LOST ways wherever
      // the set's state is known.
      if (match != null) begin
        if (surely_pending(match, valid_cycle) || seen_outcome == OUT_RETRY) begin
          bit unread = flips_pending(b, s) && !(seen[RSP_CORR] || seen[RSP_UNCORR]);
          r.response[RSP_OUT_LSB +: 3] = OUT_RETRY;
          maybe_read_set(b, s, accept_cycle, seen, r);
          r.response[RSP_UNKNOWN] = set_has_lost(b, s);
          if (unread || relaxed[b])
            r.care[RSP_UNKNOWN] = 0;
          finish(b, s, valid_cycle, r);
          return r;
        end
        free_through(b, match);
      end

      read_set(b, s, accept_cycle, seen, r);
      w = find_way(b, s, t);

      // Eviction
      if (port) begin
        if (w < 0) begin
          r.response[RSP_OUT_LSB +: 3] = OUT_EVICT_MISS;
          r.response[RSP_UNKNOWN] = set_has_lost(b, s);
        end else begin
          r.response[RSP_OUT_LSB +: 3] = OUT_EVICT_HIT;
          fill_prev(b, s, w, r);
          old_image = entry_image(b, s, w);
          eviction_hit(b, s, w, who);
          r.way = w;
          r.changed = (entry_image(b, s, w) != old_image);
        end
        finish(b, s, valid_cycle, r);
        return r;
      end

      // Request hit
      if (w >= 0) begin
        r.response[RSP_OUT_LSB +: 3] = OUT_GRANT_HIT;
        fill_prev(b, s, w, r);
        old_image = entry_image(b, s, w);
        request_hit(b, s, w, op == OP_READ_OWN, who);
        touch(b, s, w);
        r.way = w;
        r.changed = (entry_image(b, s, w) != old_image);
        finish(b, s, valid_cycle, r);
        return r;
      end

      // Request miss
      r.response[RSP_UNKNOWN] = set_has_lost(b, s);
      if (special) begin
        r.response[RSP_OUT_LSB +: 3] = OUT_UNTRACKED;
        finish(b, s, valid_cycle, r);
        return r;
      end
      for (int v = 0; v < ways; v++) begin
        if (state[b][s][v] == ST_INVALID) begin
          w = v;
          break;
        end
      end
      if (w < 0) begin
        w = victim_way(b, s);
        if (w < 0) begin
          r.response[RSP_OUT_LSB +: 3] = OUT_UNTRACKED;
          finish(b, s, valid_cycle, r);
          return r;
        end
        if (table_full(b, valid_cycle, seen_outcome)) begin
          r.response[RSP_OUT_LSB +: 3] = OUT_RETRY;
          finish(b, s, valid_cycle, r);
          return r;
        end
        victim_words(b, s, w, order, r);
        r.victim = new();
        r.victim.bank = b;
        r.victim.line = {tag[b][s][w], 3'b000, s[7:0], b[1:0]};
        r.victim.order = order;
        r.victim.decision = decisions[b];
        r.victim.valid_cycle = valid_cycle;
        pending[b].push_back(r.victim);
      end
      r.response[RSP_OUT_LSB +: 3] = OUT_GRANT_NEW;
      allocate(b, s, w, t, op == OP_READ_OWN, who);
      touch(b, s, w);
      r.way = w;
      r.changed = 1;
      finish(b, s, valid_cycle, r);
      return r;
    endfunction

    // A victim is needed: RETRY where four sequences are surely pending.
    // Where some of them were acknowledged lately, the response tells.
    function bit table_full(int b, longint valid_cycle, bit [2:0] seen_outcome);
      int sure = 0;
      if (pending[b].size() < VICTIM_SLOTS)
        return 0;
      for (int i = 0; i < pending[b].size(); i++)
        if (surely_pending(pending[b][i], valid_cycle))
          sure++;
      if (sure >= VICTIM_SLOTS || seen_outcome == OUT_RETRY)
        return 1;
      while (pending[b].size() >= VICTIM_SLOTS) begin
        int oldest = -1;
        for (int i = 0; i < pending[b].size(); i++)
          if (!surely_pending(pending[b][i], valid_cycle))
            if (oldest < 0 || pending[b][i].ack_cycle < pending[b][oldest].ack_cycle)
              oldest = i;
        if (oldest < 0)
          return 1;
        free_through(b, pending[b][oldest]);
      end
      return 0;
    endfunction

    function void finish(int b, int s, longint valid_cycle, wdir_ref_result r);
      if (r.changed)
        inject_into(b, s, r.way);
      if (relaxed[b]) begin
        suspect[b][s] = 1;
        last_changed[b][s] = r.changed && inject[INJ_ARMED] && inject[INJ_BANK_LSB +: 2] == b;
        last_response[b][s] = valid_cycle;
      end
      decisions[b]++;
    endfunction

  endclass

endpackage
