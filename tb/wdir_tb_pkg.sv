// ----------------------------------------------------------------------
// wdir_tb_pkg.sv  Transfers, scoreboard and requester model
// ----------------------------------------------------------------------

package wdir_tb_pkg;

  import wdir_pkg::*;
  import wdir_ref_pkg::*;

  localparam int PORTS = 4;

  // Latency without contention (Wallisite-DIR Slice Interface, section 8.2)
  localparam int SLICE_LATENCY_BOUND = 12;
  localparam int BANK_LATENCY_BOUND  = 6;
  localparam int TOP_IN_CYCLES       = 3;
  localparam int TOP_OUT_CYCLES      = 2;

  localparam bit [63:0] SNP_SLOT_MASK = 64'd3 << SNP_SLOT_LSB;

  // Port numbers: lreq, levict, rreq, revict
  function automatic int side_of(int port);
    return port / 2;
  endfunction

  function automatic string port_name(int port);
    case (port)
      0:       return "lreq";
      1:       return "levict";
      2:       return "rreq";
      default: return "revict";
    endcase
  endfunction

  function automatic string outcome_name(bit [2:0] code);
    case (code)
      OUT_GRANT_NEW:  return "GRANT_NEW";
      OUT_GRANT_HIT:  return "GRANT_HIT";
      OUT_UNTRACKED:  return "UNTRACKED";
      OUT_RETRY:      return "RETRY";
      OUT_EVICT_HIT:  return "EVICT_HIT";
      OUT_EVICT_MISS: return "EVICT_MISS";
      OUT_ILLEGAL:    return "ILLEGAL";
      default:        return "reserved";
    endcase
  endfunction

  function automatic string response_text(bit [63:0] word);
    return $sformatf("%s id=%02h side=%0d port=%0d bank=%0d order=%0d flags(unc,unk,cor)=%0d%0d%0d prev(n=%0d ovf=%0d own=%0d ptr=%h)",
                     outcome_name(word[RSP_OUT_LSB +: 3]), word[RSP_ID_LSB +: 8], word[RSP_SIDE], word[RSP_PORT],
                     word[RSP_BANK_LSB +: 2], word[RSP_ORDER_LSB +: 8], word[RSP_UNCORR], word[RSP_UNKNOWN],
                     word[RSP_CORR], word[RSP_PCOUNT_LSB +: 3], word[RSP_POVERFLOW], word[RSP_POWNED],
                     word[RSP_PPTR_LSB +: 24]);
  endfunction

  function automatic string request_text(bit [63:0] word);
    bit [41:0] line = word[REQ_LINE_LSB +: LINE_BITS];
    return $sformatf("id=%02h op=%0d priv=%0d ro=%0d req=%0d line=%h (bank %0d set %0d tag %h)",
                     word[REQ_ID_LSB +: 8], word[REQ_OP_LSB +: 3], word[REQ_PRIVATE], word[REQ_READ_ONLY],
                     word[REQ_SRC_LSB +: 6], line, line[1:0], line[9:2], line[41:13]);
  endfunction

  function automatic string snoop_text(bit [63:0] word);
    return $sformatf("line=%h target=%0d bcast=%0d bank=%0d slot=%0d index=%0d order=%0d",
                     word[SNP_LINE_LSB +: LINE_BITS], word[SNP_TARGET_LSB +: 6], word[SNP_BROADCAST],
                     word[SNP_BANK_LSB +: 2], word[SNP_SLOT_LSB +: 2], word[SNP_INDEX_LSB +: 2],
                     word[SNP_ORDER_LSB +: 8]);
  endfunction

  // ====================================================================
  // One transfer on a request or eviction port
  // ====================================================================

  class wdir_tb_transfer;
    int             port = 0;
    bit [63:0]      word = 0;
    bit             fixed_id = 0;
    bit             accepted = 0;
    bit             answered = 0;
    bit             applied = 0;
    longint         accept_cycle = 0;
    longint         valid_cycle = 0;
    longint         response_cycle = 0;
    longint         bank_in_cycle = 0;
    longint         bank_out_cycle = 0;
    int             older = 0;
    longint         eligible_start = 0;
    longint         victim_mark = 0;
    longint         decision = 0;
    bit [63:0]      response = 0;
    wdir_ref_result result;

    function int bank();
      return word[REQ_LINE_LSB +: 2];
    endfunction

    function bit [2:0] outcome();
      return response[RSP_OUT_LSB +: 3];
    endfunction
  endclass

  // ====================================================================
  // Transfer or response seen at a bank's ports
  // ====================================================================

  class wdir_tb_bank_report;
    int        bank = 0;
    bit        response = 0;
    int        side = 0;
    int        port = 0;
    bit [63:0] word = 0;
  endclass

  int                 bank_watchers = 0;
  bit                 bank_watch = 0;
  wdir_tb_bank_report bank_reports [$];

  // ====================================================================
  // Ring packet
  // ====================================================================

  class wdir_tb_packet;
    bit [7:0] bytes [$];
    longint   cycle = 0;
  endclass

  // ====================================================================
  // Register access waiting for the ring master
  // ====================================================================

  class wdir_tb_ring_job;
    bit        write = 0;
    bit [7:0]  address = 0;
    bit [31:0] value = 0;
    bit        check = 0;
    bit        skip_others = 0;
    bit        done = 0;
  endclass

  // ====================================================================
  // Victim sequence as seen on the snoop port
  // ====================================================================

  class wdir_tb_sequence;
    int        bank = 0;
    bit [7:0]  order = 0;
    int        slot = 0;
    bit [63:0] words [$];
    longint    cycle = 0;
  endclass

  // ====================================================================
  // Requester model
  // ====================================================================

  // Tracks which requester holds which line, with rule 2 kept: an
  // invalidation that meets an outstanding request waits for its response.
  class wdir_tb_requesters;

    bit     holds    [bit [47:0]];
    int     waiting  [bit [47:0]];
    bit     deferred [bit [47:0]];

    function bit [47:0] key(bit [5:0] who, bit [41:0] line);
      return {who, line[41:13], 3'b000, line[9:0]};
    endfunction

    function void clear();
      holds.delete();
      waiting.delete();
      deferred.delete();
    endfunction

    function void request(bit [5:0] who, bit [41:0] line);
      bit [47:0] k = key(who, line);
      if (waiting.exists(k))
        waiting[k]++;
      else
        waiting[k] = 1;
    endfunction

    function void evict(bit [5:0] who, bit [41:0] line);
      bit [47:0] k = key(who, line);
      if (holds.exists(k))
        holds.delete(k);
    endfunction

    function void response(bit [5:0] who, bit [41:0] line, bit [2:0] outcome, bit own);
      bit [47:0] k = key(who, line);
      bit [41:0] base = {line[41:13], 3'b000, line[9:0]};
      if (outcome == OUT_GRANT_NEW || outcome == OUT_GRANT_HIT) begin
        if (own) begin
          bit [47:0] others [$];
          foreach (holds[other])
            if (other[41:0] == base && other[47:42] != who)
              others.push_back(other);
          foreach (others[i])
            holds.delete(others[i]);
        end
        holds[k] = 1;
      end
      if (waiting.exists(k)) begin
        waiting[k]--;
        if (waiting[k] == 0)
          waiting.delete(k);
      end
      if (deferred.exists(k) && !waiting.exists(k)) begin
        deferred.delete(k);
        if (holds.exists(k))
          holds.delete(k);
      end
    endfunction

    function void invalidate(bit [5:0] who, bit [41:0] line);
      bit [47:0] k = key(who, line);
      if (waiting.exists(k))
        deferred[k] = 1;
      else if (holds.exists(k))
        holds.delete(k);
    endfunction

    function void snoop(bit [63:0] word);
      bit [41:0] line = word[SNP_LINE_LSB +: LINE_BITS];
      if (!word[SNP_BROADCAST]) begin
        invalidate(word[SNP_TARGET_LSB +: 6], line);
        return;
      end
      for (int who = 0; who < 64; who++)
        invalidate(who, line);
    endfunction

    function bit holds_line(bit [5:0] who, bit [41:0] line);
      return holds.exists(key(who, line));
    endfunction

  endclass

  // ====================================================================
  // Scoreboard
  // ====================================================================

  class wdir_tb_scoreboard;

    wdir_ref_model     model;
    wdir_tb_requesters requesters;
    bit                track_requesters = 0;

    // Decisions in bank order, for generators that follow the directory
    bit              keep_done = 0;
    wdir_tb_transfer done_q [$];

    longint cycle = 0;
    real    now_ns = 0;
    int     errors = 0;
    int     error_limit = 20;
    int     responses_checked = 0;
    int     snoops_checked = 0;

    // Outstanding transfers, by port and ID, and in acceptance order
    wdir_tb_transfer outstanding [PORTS][256];
    bit              id_used     [PORTS][256];
    int              open_count  [PORTS];
    wdir_tb_transfer accepted_q  [PORTS][$];

    // Decisions held until their bank's earlier ones are in
    wdir_tb_transfer held          [BANKS][256];
    longint          next_decision [BANKS];
    longint          held_count = 0;

    // Snoop sequences, by bank and order
    wdir_tb_sequence open_sequence;
    wdir_tb_sequence seen_q   [BANKS*256][$];
    wdir_ref_result  expect_q [BANKS*256][$];

    // Latency and wait bound
    bit     check_latency = 0;
    bit     check_bank_path = 0;
    bit     check_wait = 0;
    int     snoop_backlog = 0;
    longint victim_marks = 0;
    int     max_latency = 0;
    longint eligible [2];

    // Latency at the bank ports, by bank and side
    int     bank_latency_min   [BANKS][2];
    int     bank_latency_max   [BANKS][2];
    int     bank_latency_count [BANKS][2];
    int     path_count = 0;
    int     top_in_min = 0;
    int     top_in_max = 0;
    int     top_out_min = 0;
    int     top_out_max = 0;

    function new(wdir_ref_model model);
      this.model = model;
      requesters = new();
      reset();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR at %0.3f ns (cycle %0d): %s", now_ns, cycle, message);
    endfunction

    function void reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int id = 0; id < 256; id++) begin
          outstanding[p][id] = null;
          id_used[p][id] = 0;
        end
        open_count[p] = 0;
        accepted_q[p].delete();
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int o = 0; o < 256; o++) begin
          held[b][o] = null;
          seen_q[b*256+o].delete();
          expect_q[b*256+o].delete();
        end
        next_decision[b] = 0;
      end
      held_count = 0;
      snoop_backlog = 0;
      eligible = '{0, 0};
      done_q.delete();
      open_sequence = null;
      requesters.clear();
      model.reset();
    endfunction

    function int outstanding_total();
      return open_count[0] + open_count[1] + open_count[2] + open_count[3];
    endfunction

    function bit snoops_settled();
      if (open_sequence != null)
        return 0;
      for (int k = 0; k < BANKS*256; k++)
        if (seen_q[k].size() != 0 || expect_q[k].size() != 0)
          return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------
    // Request side
    // ------------------------------------------------------------------

    function void accept(wdir_tb_transfer t, longint at);
      int id = t.word[REQ_ID_LSB +: 8];
      t.accepted = 1;
      t.accept_cycle = at;
      t.older = open_count[t.port];
      t.eligible_start = eligible[side_of(t.port)];
      t.victim_mark = victim_marks;
      if (outstanding[t.port][id] != null)
        error($sformatf("%s accepted ID %02h while it is outstanding", port_name(t.port), id));
      outstanding[t.port][id] = t;
      open_count[t.port]++;
      accepted_q[t.port].push_back(t);
      if (track_requesters) begin
        bit [41:0] line = t.word[REQ_LINE_LSB +: LINE_BITS];
        bit [5:0]  who  = t.word[REQ_SRC_LSB +: 6];
        if (t.port % 2 == 0)
          requesters.request(who, line);
        else
          requesters.evict(who, line);
      end
    endfunction

    // The wait bound holds in traffic without victims, counting the cycles
    // in which the response port is ready. A transfer that waited while a
    // victim sequence was known to the bench is not held to it.
    function void tick(bit local_ready, bit remote_ready, bit snoop_valid);
      if (snoop_valid || snoop_backlog > 0 || open_sequence != null)
        victim_marks++;
      if (local_ready)
        eligible[0]++;
      if (remote_ready)
        eligible[1]++;
    endfunction

    // ------------------------------------------------------------------
    // Response side
    // ------------------------------------------------------------------

    function void respond(int side, bit [63:0] word, longint valid_cycle);
      int              port = side * 2 + word[RSP_PORT];
      int              id   = word[RSP_ID_LSB +: 8];
      wdir_tb_transfer t;
      int              b;
      bit [7:0]        order;
      bit [7:0]        delta;
      int              latency;
      longint          waited;

      if (word[RSP_SIDE] != side) begin
        error($sformatf("response with side %0d on the response port of side %0d: %s",
                        word[RSP_SIDE], side, response_text(word)));
        return;
      end
      t = outstanding[port][id];
      if (t == null) begin
        error($sformatf("response without an outstanding transfer: %s", response_text(word)));
        return;
      end
      outstanding[port][id] = null;
      id_used[port][id] = 0;
      open_count[port]--;
      t.answered = 1;
      t.response = word;
      t.response_cycle = cycle;
      t.valid_cycle = valid_cycle;
      b = t.bank();

      // Answer order within one port and one bank
      for (int i = 0; i < accepted_q[port].size(); i++) begin
        if (accepted_q[port][i] == t) begin
          accepted_q[port].delete(i);
          break;
        end
        if (accepted_q[port][i].bank() == b)
          error($sformatf("%s transfer %s answered before the older %s of the same bank",
                          port_name(port), request_text(t.word), request_text(accepted_q[port][i].word)));
      end

      latency = valid_cycle - 1 - t.accept_cycle;
      if (latency > max_latency)
        max_latency = latency;
      if (check_latency && latency > SLICE_LATENCY_BOUND)
        error($sformatf("latency %0d cycles on %s for %s", latency, port_name(port), request_text(t.word)));
      if (check_latency && check_bank_path)
        check_path(t, valid_cycle);
      else if (check_latency && latency - TOP_IN_CYCLES - TOP_OUT_CYCLES > BANK_LATENCY_BOUND)
        error($sformatf("latency %0d cycles (bank %0d) on %s for %s", latency, latency - TOP_IN_CYCLES - TOP_OUT_CYCLES,
                        port_name(port), request_text(t.word)));

      // Eligible cycles from the accepting edge to the edge after which the
      // response is valid
      waited = eligible[side] - t.eligible_start - 1;
      if (check_wait && victim_marks == t.victim_mark && waited > 16 * (t.older + 1) + 8) begin
        error($sformatf("wait bound: %s transfer %s with %0d older answered after %0d eligible cycles (bound %0d)",
                        port_name(port), request_text(t.word), t.older, waited, 16 * (t.older + 1) + 8));
      end

      // Put the bank's decisions into order
      order = word[RSP_ORDER_LSB +: 8];
      delta = order - next_decision[b][7:0];
      if (word[RSP_BANK_LSB +: 2] != b[1:0]) begin
        error($sformatf("bank field %0d for a transfer to bank %0d: %s",
                        word[RSP_BANK_LSB +: 2], b, response_text(word)));
        return;
      end
      if (delta >= 128 || held[b][order] != null) begin
        error($sformatf("bank %0d order %0d repeated or out of window (next %0d): %s",
                        b, order, next_decision[b][7:0], response_text(word)));
        return;
      end
      held[b][order] = t;
      held_count++;
      drain(b);
    endfunction

    // ------------------------------------------------------------------
    // Latency at the bank ports
    // ------------------------------------------------------------------

    function void clear_latency();
      max_latency = 0;
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < 2; s++) begin
          bank_latency_min[b][s] = 0;
          bank_latency_max[b][s] = 0;
          bank_latency_count[b][s] = 0;
        end
      path_count = 0;
      top_in_min = 0;
      top_in_max = 0;
      top_out_min = 0;
      top_out_max = 0;
    endfunction

    function int bank_latency_worst();
      int worst = 0;
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < 2; s++)
          if (bank_latency_max[b][s] > worst)
            worst = bank_latency_max[b][s];
      return worst;
    endfunction

    // A bank's input register takes the transfer at edge bank_in_cycle,
    // and its response register at the edge before bank_out_cycle. The
    // slice's port register takes the response at the edge before
    // valid_cycle.
    function void check_path(wdir_tb_transfer t, longint valid_cycle);
      int b    = t.bank();
      int side = side_of(t.port);
      int into;
      int in_bank;
      int out;
      bit first;
      if (t.bank_in_cycle == 0 || t.bank_out_cycle == 0) begin
        error($sformatf("%s transfer %s not seen at the ports of bank %0d (input at %0d, response at %0d)",
                        port_name(t.port), request_text(t.word), b, t.bank_in_cycle, t.bank_out_cycle));
        return;
      end
      into   = t.bank_in_cycle - t.accept_cycle;
      in_bank = t.bank_out_cycle - 1 - t.bank_in_cycle;
      out    = valid_cycle - t.bank_out_cycle;
      first  = (path_count == 0);

      if (bank_latency_count[b][side] == 0 || in_bank < bank_latency_min[b][side])
        bank_latency_min[b][side] = in_bank;
      if (bank_latency_count[b][side] == 0 || in_bank > bank_latency_max[b][side])
        bank_latency_max[b][side] = in_bank;
      bank_latency_count[b][side]++;
      if (first || into < top_in_min)
        top_in_min = into;
      if (first || into > top_in_max)
        top_in_max = into;
      if (first || out < top_out_min)
        top_out_min = out;
      if (first || out > top_out_max)
        top_out_max = out;
      path_count++;

      if (in_bank > BANK_LATENCY_BOUND)
        error($sformatf("bank %0d took %0d cycles from its input register to its response register (bound %0d) for %s %s",
                        b, in_bank, BANK_LATENCY_BOUND, port_name(t.port), request_text(t.word)));
      if (into != TOP_IN_CYCLES)
        error($sformatf("%0d cycles from %s to the input register of bank %0d, expected %0d, for %s",
                        into, port_name(t.port), b, TOP_IN_CYCLES, request_text(t.word)));
      if (out != TOP_OUT_CYCLES)
        error($sformatf("%0d cycles from the response register of bank %0d to %s, expected %0d, for %s",
                        out, b, side ? "rrsp" : "lrsp", TOP_OUT_CYCLES, request_text(t.word)));
    endfunction

    function void drain(int b);
      while (held[b][next_decision[b][7:0]] != null) begin
        wdir_tb_transfer t = held[b][next_decision[b][7:0]];
        held[b][next_decision[b][7:0]] = null;
        held_count--;
        t.decision = next_decision[b];
        next_decision[b]++;
        decide(t);
      end
    endfunction

    function void decide(wdir_tb_transfer t);
      wdir_ref_result r;
      int             key;
      r = model.apply(side_of(t.port), t.port % 2, t.word, t.accept_cycle, t.valid_cycle, t.response);
      t.result = r;
      t.applied = 1;
      responses_checked++;
      if (keep_done)
        done_q.push_back(t);
      if ((t.response & r.care) != (r.response & r.care))
        error($sformatf("%s %s\n      seen     %s\n      expected %s",
                        port_name(t.port), request_text(t.word), response_text(t.response), response_text(r.response)));
      if (track_requesters && t.port % 2 == 0)
        requesters.response(t.word[REQ_SRC_LSB +: 6], t.word[REQ_LINE_LSB +: LINE_BITS],
                            t.response[RSP_OUT_LSB +: 3], t.word[REQ_OP_LSB +: 3] == OP_READ_OWN);
      if (r.victim == null)
        return;
      snoop_backlog += r.words;
      key = r.victim.bank * 256 + r.victim.order;
      if (seen_q[key].size() != 0)
        compare_victim(seen_q[key].pop_front(), r);
      else
        expect_q[key].push_back(r);
    endfunction

    // ------------------------------------------------------------------
    // Snoop side
    // ------------------------------------------------------------------

    // Returns the finished sequence on its last word, else null
    function wdir_tb_sequence snoop(bit [63:0] word, bit last);
      int              b     = word[SNP_BANK_LSB +: 2];
      bit [7:0]        order = word[SNP_ORDER_LSB +: 8];
      int              slot  = word[SNP_SLOT_LSB +: 2];
      int              index = word[SNP_INDEX_LSB +: 2];
      wdir_tb_sequence done;
      int              key;

      snoop_backlog--;
      if (track_requesters)
        requesters.snoop(word);
      if (open_sequence == null) begin
        if (index != 0)
          error($sformatf("snoop sequence starts at word %0d: %s", index, snoop_text(word)));
        open_sequence = new();
        open_sequence.bank = b;
        open_sequence.order = order;
        open_sequence.slot = slot;
        open_sequence.cycle = cycle;
      end else if (open_sequence.bank != b || open_sequence.order != order || open_sequence.slot != slot) begin
        error($sformatf("snoop word of another sequence before snp_last of bank %0d order %0d: %s",
                        open_sequence.bank, open_sequence.order, snoop_text(word)));
      end else if (index != open_sequence.words.size()) begin
        error($sformatf("snoop word %0d where word %0d was due: %s",
                        index, open_sequence.words.size(), snoop_text(word)));
      end
      open_sequence.words.push_back(word);
      if (!last && open_sequence.words.size() >= PTRS)
        error($sformatf("snoop sequence longer than %0d words: %s", PTRS, snoop_text(word)));
      if (!last)
        return null;
      done = open_sequence;
      open_sequence = null;
      key = done.bank * 256 + done.order;
      if (expect_q[key].size() != 0)
        compare_victim(done, expect_q[key].pop_front());
      else
        seen_q[key].push_back(done);
      return done;
    endfunction

    function void compare_victim(wdir_tb_sequence seq, wdir_ref_result r);
      string message;
      if (seq.words.size() != r.words)
        error($sformatf("bank %0d order %0d: victim sequence of %0d words, expected %0d (first %s, expected %s)",
                        seq.bank, seq.order, seq.words.size(), r.words, snoop_text(seq.words[0]),
                        snoop_text(r.snoop[0])));
      for (int i = 0; i < seq.words.size() && i < r.words; i++) begin
        snoops_checked++;
        if ((seq.words[i] & ~SNP_SLOT_MASK) != r.snoop[i])
          error($sformatf("snoop word %0d\n      seen     %s\n      expected %s",
                          i, snoop_text(seq.words[i]), snoop_text(r.snoop[i])));
      end
      message = model.set_slot(r.victim, seq.slot);
      if (message != "")
        error(message);
    endfunction

    function void ack_sent(bit [11:0] ack, longint at);
      model.ack(ack[ACK_BANK_LSB +: 2], ack[ACK_SLOT_LSB +: 2], ack[ACK_ORDER_LSB +: 8], at);
    endfunction

    // ------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------

    function void final_check();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < accepted_q[p].size(); i++)
          error($sformatf("no response for %s transfer %s accepted at cycle %0d",
                          port_name(p), request_text(accepted_q[p][i].word), accepted_q[p][i].accept_cycle));
      for (int b = 0; b < BANKS; b++)
        for (int o = 0; o < 256; o++) begin
          if (held[b][o] != null)
            error($sformatf("bank %0d decision %0d held, order %0d never answered",
                            b, o, next_decision[b][7:0]));
          for (int i = 0; i < seen_q[b*256+o].size(); i++)
            error($sformatf("victim sequence of bank %0d order %0d without a victim decision", b, o));
          for (int i = 0; i < expect_q[b*256+o].size(); i++)
            error($sformatf("victim sequence of bank %0d order %0d never seen on the snoop port", b, o));
        end
      if (open_sequence != null)
        error("snoop sequence left open");
      if (responses_checked == 0)
        error("no response was compared");
    endfunction

  endclass

endpackage
