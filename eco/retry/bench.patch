diff --git a/model/wdir_ref_pkg.sv b/model/wdir_ref_pkg.sv
index cc3a013..dd88509 100644
--- a/model/wdir_ref_pkg.sv
+++ b/model/wdir_ref_pkg.sv
@@ -16,6 +16,10 @@ package wdir_ref_pkg;
   localparam int ACK_DELAY = 4;
   localparam int PATH_IN   = 3;
 
+  // Register map revision 2
+  localparam bit [7:0] REVISION           = 8'h02;
+  localparam bit [7:0] RETRY_COUNTERS [2] = '{8'h34, 8'h38};
+
   // ====================================================================
   // Pending victim
   // ====================================================================
@@ -78,6 +82,7 @@ package wdir_ref_pkg;
     bit [15:0] corrected   [BANKS];
     bit [15:0] uncorrected [BANKS];
     bit [31:0] inject = 0;
+    bit [15:0] retries [2];
 
     function new();
       reset();
@@ -100,6 +105,7 @@ package wdir_ref_pkg;
       early_time.delete();
       age_limit = AGE_DEFAULT;
       inject = 0;
+      retries = '{0, 0};
     endfunction
 
     function void clear_bank(int b);
@@ -201,6 +207,10 @@ package wdir_ref_pkg;
     // Registers
     // ------------------------------------------------------------------
 
+    function bit [31:0] identity();
+      return {16'h5744, 8'(ways), REVISION};
+    endfunction
+
     function bit [31:0] status_word();
       bit [31:0] value = 0;
       for (int b = 0; b < BANKS; b++)
@@ -690,6 +700,9 @@ package wdir_ref_pkg;
     endfunction
 
     function void finish(int b, int s, longint valid_cycle, wdir_ref_result r);
+      bit side = r.response[RSP_SIDE];
+      if (r.response[RSP_OUT_LSB +: 3] == OUT_RETRY && retries[side] != 16'hFFFF)
+        retries[side]++;
       if (r.changed)
         inject_into(b, s, r.way);
       if (relaxed[b]) begin
diff --git a/tb/wdir_tb.sv b/tb/wdir_tb.sv
index 2f48ded..4d5a645 100644
--- a/tb/wdir_tb.sv
+++ b/tb/wdir_tb.sv
@@ -137,6 +137,7 @@ module wdir_tb;
   bit [28:0]         tag_base = 0;
 
   longint cycle = 0;
+  real    clk_edge_ns = 0;
   int     errors = 0;
 
   // Request drivers
@@ -147,6 +148,7 @@ module wdir_tb;
   // Response and snoop readies
   real rsp_rate [2] = '{1.0, 1.0};
   bit  rsp_hold [2] = '{default: 0};
+  longint rsp_pulse [2] = '{default: 0};
   real snp_rate = 1.0;
   bit  snp_hold = 0;
   bit  snp_stall_armed = 0;
@@ -185,6 +187,7 @@ module wdir_tb;
   bit [64:0] last_snp_word = 0;
   longint    responses_total = 0;
   longint    responses_side [2] = '{default: 0};
+  longint    retries_seen [2] = '{default: 0};
   longint    snoop_words_total = 0;
   bit        record_banks [2] = '{default: 0};
   int        rsp_banks [2][$];
@@ -300,6 +303,7 @@ module wdir_tb;
     bit lossy;
     bit quiet;
     cycle++;
+    clk_edge_ns = $realtime;
     score.cycle = cycle;
     score.now_ns = $realtime;
 
@@ -384,6 +388,8 @@ module wdir_tb;
       if (taken && !ignore) begin
         responses_total++;
         responses_side[s]++;
+        if (rsp_data[s][RSP_OUT_LSB +: 3] == OUT_RETRY)
+          retries_seen[s]++;
         if (record_banks[s])
           rsp_banks[s].push_back(rsp_data[s][RSP_BANK_LSB +: 2]);
         score.respond(s, rsp_data[s], first_valid[s]);
@@ -454,9 +460,10 @@ module wdir_tb;
     end
   endfunction
 
+  // A held port can still be opened for the one cycle rsp_pulse names
   function automatic void drive_readies();
     for (int s = 0; s < 2; s++)
-      rsp_ready[s] <= !rsp_hold[s] && chance(rsp_rate[s]);
+      rsp_ready[s] <= (!rsp_hold[s] && chance(rsp_rate[s])) || cycle + 1 == rsp_pulse[s];
     snp_ready <= !snp_hold && chance(snp_rate);
   endfunction
 
@@ -596,16 +603,17 @@ module wdir_tb;
     value = 0;
     mask = 32'hFFFF_FFFF;
     case (address)
-      REG_ID:        value = {16'h5744, 8'(ways), 8'h01};
-      REG_AGE_LIMIT: begin value = model.age_limit; mask = 32'h0000_00FF; end
-      REG_STATUS:    begin value = model.status_word(); mask = 32'h0000_00FF; end
-      REG_REINIT:    mask = 32'h0000_000F;
-      REG_INJECT:    begin value = model.inject; mask = 32'h003F_3F37; end
+      REG_ID:            value = model.identity();
+      REG_AGE_LIMIT:     begin value = model.age_limit; mask = 32'h0000_00FF; end
+      REG_STATUS:        begin value = model.status_word(); mask = 32'h0000_00FF; end
+      REG_REINIT:        mask = 32'h0000_000F;
+      REG_INJECT:        begin value = model.inject; mask = 32'h003F_3F37; end
+      RETRY_COUNTERS[0]: value = model.retries[0];
+      RETRY_COUNTERS[1]: value = model.retries[1];
       default: begin
         if (address >= REG_CORRECTED && address < REG_INJECT && address[1:0] == 0) begin
           int b = (address - REG_CORRECTED) / 4 % 4;
           value = (address < REG_UNCORRECTED) ? model.corrected[b] : model.uncorrected[b];
-          mask = 32'h0000_FFFF;
         end else begin
           status = RING_BAD_ADDR;
         end
@@ -674,8 +682,10 @@ module wdir_tb;
     if (status != RING_OK)
       return;
     case (address)
-      REG_AGE_LIMIT: model.age_limit = value[7:0];
-      REG_INJECT:    model.write_inject(value);
+      REG_AGE_LIMIT:     model.age_limit = value[7:0];
+      REG_INJECT:        model.write_inject(value);
+      RETRY_COUNTERS[0]: model.retries[0] = value[15:0];
+      RETRY_COUNTERS[1]: model.retries[1] = value[15:0];
       REG_REINIT: begin
         for (int b = 0; b < BANKS; b++)
           if (value[b])
@@ -718,7 +728,7 @@ module wdir_tb;
   // whole. Each must be a well-formed response.
   task automatic ring_drain(input int limit = 60);
     wdir_tb_packet packet;
-    bit [31:0]     id_value = {16'h5744, 8'(ways), 8'h01};
+    bit [31:0]     id_value = model.identity();
     repeat (limit) @(posedge ring_clk);
     while (u_ring.rx_q.size() != 0)
       u_ring.others_q.push_back(u_ring.rx_q.pop_front());
@@ -741,6 +751,8 @@ module wdir_tb;
       reg_read(REG_CORRECTED + 4*b, value);
       reg_read(REG_UNCORRECTED + 4*b, value);
     end
+    foreach (RETRY_COUNTERS[s])
+      reg_read(RETRY_COUNTERS[s], value);
   endtask
 
   task automatic check_bank_registers(input int bank);
@@ -808,10 +820,12 @@ module wdir_tb;
     wait_ready();
     u_ring.out_ready_rate = 1.0;
     reg_read(REG_ID, id, 0);
-    if (id[31:16] != 16'h5744 || id[7:0] != 8'h01 || id[15:8] < 4 || id[15:8] > MAX_WAYS || id[8])
+    if (id[31:16] != 16'h5744 || id[15:8] < 4 || id[15:8] > MAX_WAYS || id[8])
       fail($sformatf("ID register reads %08h", id));
     else
       ways = id[15:8];
+    if (id[7:0] != REVISION)
+      fail($sformatf("ID register reads %08h, revision %02h expected", id, REVISION));
     model.ways = ways;
     $display("BENCH NOTE test %s seed %0d period %0.3f ns, WAYS %0d", test, seed, period_ns, ways);
   endtask
@@ -1544,6 +1558,9 @@ module wdir_tb;
     int              owned;
     int              retry_pending;
     int              retry_full;
+    bit [1:0][15:0]  counts_before;
+    bit [1:0][15:0]  counts_after;
+    longint          seen_before [2];
 
     // Directory cases of every bank, before requesters are followed,
     // because lines lost to errors are held untracked
@@ -1643,7 +1660,10 @@ module wdir_tb;
                      outcome_name(read.outcome()), score.requesters.holds_line(9, x), model.tracks(x, 9)));
     settle();
 
-    // Pending victim answered RETRY until the acknowledge
+    // Pending victim answered RETRY until the acknowledge, and a full
+    // table, both counted on their side
+    check_retries(counts_before);
+    seen_before = retries_seen;
     fill_set(3, 80, 1, 1, 20);
     ack_hold = 1;
     t = send(0, word_of(OP_READ, 21, line_of(3, 80, 50)));
@@ -1691,6 +1711,11 @@ module wdir_tb;
       fail($sformatf("RETRY cases not reached: %0d for the pending line, %0d for a full table",
                      retry_pending, retry_full));
     settle();
+    check_retries(counts_after);
+    for (int s = 0; s < 2; s++)
+      if (retries_seen[s] == seen_before[s] || counts_after[s] - counts_before[s] != retries_seen[s] - seen_before[s])
+        fail($sformatf("%s counted %0d RETRY responses where %0d were handed over",
+                       retry_name(s), 16'(counts_after[s] - counts_before[s]), retries_seen[s] - seen_before[s]));
 
     // Private and read-only pages
     void'(send(0, word_of(OP_READ, 30, line_of(0, 100, 1))));
@@ -1713,6 +1738,256 @@ module wdir_tb;
           void'(send(p, word_of(op, 35, line_of(op % 4, 100, 1))));
     settle();
     check_coherence(y);
+
+    retry_counters(2, 90);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Retry counters
+  // ------------------------------------------------------------------
+
+  // Leaves a victim of a full set pending, with its acknowledge held, so
+  // that every request for the victim line is answered RETRY until
+  // ack_hold is cleared
+  task automatic hold_victim(input int bank, input int set, output bit [41:0] victim);
+    wdir_tb_transfer t;
+    fill_set(bank, set, 500, 1, 44);
+    ack_hold = 1;
+    t = send(0, word_of(OP_READ, 45, line_of(bank, set, 500 + ways)));
+    wait_answer(t);
+    victim = line_of(bank, set, 500);
+    if (t.result == null || t.result.victim == null)
+      fail($sformatf("bank %0d set %0d: no victim held for the retry counters", bank, set));
+    else
+      victim = {t.result.victim.line[41:13], SLICE, t.result.victim.line[9:0]};
+  endtask
+
+  function automatic string retry_name(int side);
+    if (side)
+      return "RETRY_REMOTE";
+    return "RETRY_LOCAL";
+  endfunction
+
+  task automatic retry_once(input bit [41:0] victim, input int side);
+    wdir_tb_transfer t = send(2 * side, word_of(OP_READ, 46 + side, victim));
+    wait_answer(t);
+    if (t.outcome() != OUT_RETRY)
+      fail($sformatf("%s request for the pending victim %h answered %s", port_name(2 * side), victim,
+                     outcome_name(t.outcome())));
+  endtask
+
+  // Requests for the pending victim line on both sides
+  task automatic retry_traffic(input bit [41:0] victim, input int duration);
+    for (int c = 0; c < duration; c++) begin
+      for (int s = 0; s < 2; s++)
+        if (send_q[2 * s].size() < 2)
+          void'(send(2 * s, word_of(OP_READ, 46 + s, victim)));
+      @(negedge clk);
+    end
+  endtask
+
+  // Waits for every response while acknowledges are held, where settle
+  // would wait for them too
+  task automatic wait_responses(input int limit = 4000);
+    int count = 0;
+    while (!(queues_empty() && score.outstanding_total() == 0 && score.held_count == 0) && count < limit) begin
+      @(negedge clk);
+      count++;
+    end
+    if (count >= limit)
+      fail($sformatf("responses still outstanding after %0d cycles (%0d outstanding, %0d held)",
+                     limit, score.outstanding_total(), score.held_count));
+  endtask
+
+  task automatic check_retries(output bit [1:0][15:0] counts);
+    bit [31:0] value;
+    foreach (RETRY_COUNTERS[s]) begin
+      reg_read(RETRY_COUNTERS[s], value);
+      counts[s] = value[15:0];
+    end
+  endtask
+
+  // The request of a ring write is launched at the ring edge after its last
+  // byte is taken, and the core first samples it at the next core edge.
+  // Returns the number of that core edge, or 0 where it falls at the time
+  // of the ring edge, which leaves the sampling to the simulator's order
+  // of events.
+  task automatic write_reference(output longint reference);
+    real taken_ns;
+    real launch_ns;
+    real step_ns;
+    real gap_ns;
+    int  count = 0;
+    do begin
+      @(negedge ring_clk);
+      count++;
+    end while (u_ring.tx_q.size() != 0 && count < 100);
+    taken_ns = $realtime - RING_PERIOD_NS / 2.0;
+    launch_ns = taken_ns + RING_PERIOD_NS;
+    @(negedge clk);
+    step_ns = 2.0 * ($realtime - clk_edge_ns);
+    reference = cycle + longint'($floor((launch_ns - clk_edge_ns) / step_ns)) + 1;
+    gap_ns = clk_edge_ns + (reference - cycle) * step_ns - launch_ns;
+    if (gap_ns < 0.0005 || gap_ns > step_ns - 0.0005)
+      reference = 0;
+  endtask
+
+  // A ring write of a retry counter against one RETRY, handed over on the
+  // held port at an edge swept around the write's own. The counter must
+  // read the written value where the count lands at or before the write's
+  // edge, and one more where it lands after, turning once over the sweep.
+  // Each written value stays clear of the old value plus one, which a
+  // count that won over the write would leave.
+  task automatic write_against_count(input bit [41:0] victim, input int side, output int turn);
+    string name = retry_name(side);
+    bit    kept = 0;
+    bit    counted = 0;
+
+    turn = 0;
+    rsp_hold[side] = 1;
+    for (int offset = -2; offset <= 6; offset++) begin
+      bit [31:0]       written = 32'h0000_1010 * (offset + 3);
+      bit [31:0]       echo;
+      bit [31:0]       value;
+      bit [2:0]        status;
+      bit              got;
+      longint          reference;
+      int              count = 0;
+      wdir_tb_transfer t;
+
+      t = send(2 * side, word_of(OP_READ, 46 + side, victim));
+      while (rsp_valid[side] !== 1'b1 && count < 200) begin
+        @(negedge clk);
+        count++;
+      end
+      fork
+        u_ring.access(1, RETRY_COUNTERS[side], written, got, status, echo);
+        begin
+          write_reference(reference);
+          rsp_pulse[side] = (reference != 0 ? reference : cycle + 6) + offset;
+          if (rsp_pulse[side] < cycle + 2)
+            fail($sformatf("%s: handover at edge %0d already past", name, rsp_pulse[side]));
+        end
+      join
+      wait_answer(t);
+      if (t.outcome() != OUT_RETRY || t.response_cycle != rsp_pulse[side])
+        fail($sformatf("%s: %s handed over at edge %0d, expected RETRY at edge %0d", name,
+                       outcome_name(t.outcome()), t.response_cycle, rsp_pulse[side]));
+      if (!got || status != RING_OK || echo != written)
+        fail($sformatf("%s: write of %08h answered %0d, status %0d data %08h", name, written, got, status, echo));
+
+      reg_read(RETRY_COUNTERS[side], value, 0);
+      if (value != written && value != written + 1)
+        fail($sformatf("%s reads %08h after a write of %08h against a RETRY at %0d edges from the reference",
+                       name, value, written, offset));
+      else if (reference != 0 && value == written && counted)
+        fail($sformatf("%s reads %08h, the written value, at %0d edges from the reference, after counts had landed",
+                       name, value, offset));
+      else if (reference != 0 && value == written)
+        kept = 1;
+      else if (reference != 0 && !counted) begin
+        counted = 1;
+        turn = offset;
+      end
+      model.retries[side] = value[15:0];
+      reg_read(RETRY_COUNTERS[1 - side], value);
+    end
+    rsp_hold[side] = 0;
+    rsp_pulse[side] = 0;
+    if (!kept || !counted)
+      fail($sformatf("%s: the sweep did not cross the write's edge (written value %0d, one more %0d)",
+                     name, kept, counted));
+    else
+      $display("BENCH NOTE %s: a RETRY handed over %0d edges from the reference is counted after the write",
+               name, turn);
+  endtask
+
+  // Each counter is taken to saturation, written while saturated and
+  // after, and then written against a count. Both must turn at the same
+  // edge of the sweep.
+  task automatic retry_counters(input int bank, input int set);
+    bit [41:0]        victim;
+    bit [1:0][15:0]   counts;
+    int               turns [2];
+
+    hold_victim(bank, set, victim);
+    for (int side = 0; side < 2; side++) begin
+      reg_write(RETRY_COUNTERS[side], 32'h0000_FFFD);
+      for (int i = 0; i < 3; i++) begin
+        retry_once(victim, side);
+        check_retries(counts);
+      end
+      if (counts[side] != 16'hFFFF)
+        fail($sformatf("%s reads %04h after counting past 0xFFFF", retry_name(side), counts[side]));
+      reg_write(RETRY_COUNTERS[side], 32'h5A5A_FFFF);
+      retry_once(victim, side);
+      check_retries(counts);
+      reg_write(RETRY_COUNTERS[side], 32'h0000_0005);
+      retry_once(victim, side);
+      check_retries(counts);
+      write_against_count(victim, side, turns[side]);
+    end
+    if (turns[0] != turns[1])
+      fail($sformatf("RETRY_LOCAL counted after a write from %0d edges, RETRY_REMOTE from %0d", turns[0], turns[1]));
+    ack_hold = 0;
+    settle();
+  endtask
+
+  // Both counters through a ring reset and then a core reset, each alone,
+  // while both sides are answered RETRY. The ring reset leaves them
+  // counting. The core reset clears them, the remote one saturated by then,
+  // and both count again from zero.
+  task automatic retry_resets(input int bank, input int set);
+    bit [41:0]      victim;
+    bit [1:0][15:0] counts;
+    longint         seen [2];
+
+    hold_victim(bank, set, victim);
+    reg_write(RETRY_COUNTERS[0], 32'h0000_0100);
+    reg_write(RETRY_COUNTERS[1], 32'h0000_0200);
+    fork
+      retry_traffic(victim, 400);
+      begin
+        cycles(100);
+        seen = retries_seen;
+        ring_reset(RING_RESET);
+        if (retries_seen[0] == seen[0] || retries_seen[1] == seen[1])
+          fail("no RETRY handed over on both sides during the ring reset");
+      end
+    join
+    wait_responses();
+    ring_drain();
+    check_retries(counts);
+
+    reg_write(RETRY_COUNTERS[0], 32'h0000_4321);
+    reg_write(RETRY_COUNTERS[1], 32'h0000_FFF0);
+    fork
+      retry_traffic(victim, 220);
+      begin
+        cycles(200);
+        seen = retries_seen;
+        cycles(10);
+        if (retries_seen[0] == seen[0] || retries_seen[1] == seen[1])
+          fail("no RETRY handed over on both sides just before the core reset");
+        if (model.retries[1] != 16'hFFFF)
+          fail($sformatf("RETRY_REMOTE at %04h before the core reset, saturated expected", model.retries[1]));
+        core_reset(core_reset_cycles());
+      end
+    join
+    ack_hold = 0;
+    after_core_reset();
+    settle();
+    check_retries(counts);
+
+    hold_victim(bank, set, victim);
+    retry_once(victim, 0);
+    retry_once(victim, 1);
+    check_retries(counts);
+    if (counts != {16'd1, 16'd1})
+      fail($sformatf("retry counters read %04h and %04h after one RETRY each since the core reset",
+                     counts[0], counts[1]));
+    ack_hold = 0;
+    settle();
   endtask
 
   // ------------------------------------------------------------------
@@ -2269,7 +2544,7 @@ module wdir_tb;
     bit        got;
     bit [2:0]  status;
     bit [31:0] value;
-    bit [31:0] id_value = {16'h5744, 8'(ways), 8'h01};
+    bit [31:0] id_value = model.identity();
     int        latency;
     longint    start;
     wdir_tb_packet packet;
@@ -2434,6 +2709,7 @@ module wdir_tb;
     for (int b = 0; b < BANKS; b++)
       single_then_double(b, 160);
     check_registers();
+    retry_resets(1, 90);
 
     // Test mode takes both resets past their two-stage synchronizers, so
     // each acts two edges earlier than in functional mode, where the ports
@@ -2506,7 +2782,7 @@ module wdir_tb;
     bit [7:0]  read_bytes [$];
     bit        got;
     bit [2:0]  status;
-    bit [7:0]  unknown [5] = '{8'h01, 8'h34, 8'h40, 8'h7C, 8'hFF};
+    bit [7:0]  unknown [5] = '{8'h01, 8'h3C, 8'h40, 8'h7C, 8'hFF};
     bit [7:0]  limits [4]  = '{8'h00, 8'hFF, 8'h5A, 8'd32};
 
     // Every register
@@ -2524,11 +2800,15 @@ module wdir_tb;
       reg_write(REG_CORRECTED + 4*b, 16'h1234 + b);
       reg_write(REG_UNCORRECTED + 4*b, 16'hFFFF - b);
     end
+    reg_write(RETRY_COUNTERS[0], 32'hA5A5_1234);
+    reg_write(RETRY_COUNTERS[1], 32'h5A5A_FEDC);
     check_registers();
     for (int b = 0; b < BANKS; b++) begin
       reg_write(REG_CORRECTED + 4*b, 0);
       reg_write(REG_UNCORRECTED + 4*b, 0);
     end
+    foreach (RETRY_COUNTERS[s])
+      reg_write(RETRY_COUNTERS[s], 0);
     reg_write(REG_INJECT, 32'h0015_2A36);
     check_registers();
     reg_write(REG_INJECT, 0);
