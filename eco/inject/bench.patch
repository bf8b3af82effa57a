Flips kept through the bypass, in the testbench and the reference model
(Wallisite-DIR Slice Interface, section 9.3, INJECT). The directed test
inject_bypass arms one flip with the bank idle, then sends a read that
changes one way and, from the next edge on, reads that change another
way of the same set, which take the next read slots through the bypass.
None of them may see the flip, and the next read from the macro must
find it, whether the other way shares the macro word or lies in the
next macro. Every bank takes single and double flips in a shared word,
and among the doubles bit 0 is bit A in some and bit B in others, so a
second bit that is lost or taken as 0 leaves a single flip.

Two further cases check what the kept flip is and how long it lasts. In
the first, the flip is followed by a read of another set of the bank,
which reads the macro, and in the next read slot by a write of the
other way of that set's word. The flipped way of the other set must
read back clean. In the second, the flip is followed by a long run of
next-slot reads that change nothing, during which INJECT is rewritten
over the ring, disarmed and with the other class and other bits, before
the run ends with a write of the other way of the word. The next read
from the macro must show the flip as it was written. Both run in every
bank.

Every way of every bank also keeps a flip of each class in turn, in two
filled sets of the bank, one for each parity of way. One sticky flip
lands in each way of that parity at the start of a run, INJECT is
rewritten during the run, disarmed and with the other class and the
bits swapped, and the run ends with a write of the other way of each
word. After single flips the next read from the macro must report a
corrected error alone and add one to the corrected count, and after
double flips an uncorrectable error alone. A kept flip that takes the
wrong class, kept or rewritten, turns one report into the other. The
single runs come first, because their correction leaves the ways valid
for the doubles. One bit of each double flip is bit 0, and each single
flip holds a bit B other than bit A, so that a kept double bit shows.

A sweep in one bank gives bit A of a kept double flip every value from
0 to 63, with bit B its complement. Half the ways of a filled set take
one value each, armed over the ring while reads that change nothing
keep the run going, and the run ends with a write of the other way of
each word. The next read from the macro must again report an
uncorrectable error alone. A kept flip put back with a wrong bit B is
still a double unless that bit equals bit A, so only a sweep of bit A
finds every wrong value.

A last set of runs in bank 0 keeps double flips whose bits A and B
differ in one bit only, that bit set in bit A and clear in bit B and the
reverse, for each of the six bits. Each pair is kept in the even ways,
way 0 among them, and in the odd ways, the last way among them, so that
a kept flip of every way passes the selection. A bit of bit A or bit B
lost there leaves a single flip, and the next read from the macro adds
ecc_corrected to ecc_uncorrectable.

The ecc run ends with the same test, because sign-off takes at most
twelve runs of the bench.

The reference model takes a transaction in the read slot after the
last decision of its bank, to the same set, through the bypass: it finds
no error, and its write keeps the flips of every way that it does not
change. The port timing tells that slot where it can, and the flags
seen settle the cases between.

The ring test sends one core transfer a port of its own once the start-up
is over, because the start-up transfers can all be taken in the reset
edges that drop them and leave the run with no response to compare.

--- a/model/wdir_ref_pkg.sv
+++ b/model/wdir_ref_pkg.sv
@@ -16,6 +16,14 @@
   localparam int ACK_DELAY = 4;
   localparam int PATH_IN   = 3;
 
+  // Without contention a decision is made six edges after its transfer is
+  // accepted, or seven in the other phase of the bank's cadence, and its
+  // response is valid at the port four edges after the decision. Delays
+  // only add to both, and decisions of one bank are two or more edges
+  // apart, so the port timing can tell a transaction in the next read slot.
+  localparam int DECIDE_AFTER   = 6;
+  localparam int RESPONSE_AFTER = 4;
+
   // Register map revision 3
   localparam bit [7:0] REVISION           = 8'h03;
   localparam bit [7:0] RETRY_COUNTERS [2] = '{8'h34, 8'h38};
@@ -48,6 +56,7 @@
     wdir_ref_victim victim;
     int             way = -1;
     bit             changed = 0;
+    bit             bypass = 0;
   endclass
 
   // ====================================================================
@@ -72,6 +81,11 @@
     bit     last_changed   [BANKS][SETS];
     longint last_response  [BANKS][SETS];
 
+    // Set and decision edge bounds of each bank's last decision
+    int     last_set      [BANKS];
+    longint last_earliest [BANKS];
+    longint last_latest   [BANKS];
+
     // Pending victims
     wdir_ref_victim pending    [BANKS][$];
     bit [13:0]      early_acks [$];
@@ -102,6 +116,9 @@
         corrected[b] = 0;
         uncorrected[b] = 0;
         relaxed[b] = 0;
+        last_set[b] = -1;
+        last_earliest[b] = 0;
+        last_latest[b] = 0;
       end
       early_acks.delete();
       early_time.delete();
@@ -296,6 +313,26 @@
         uncorrected[b]++;
     endfunction
 
+    // A transaction in the read slot right after the bank's last decision,
+    // to the same set, takes the set through the bypass, before that
+    // decision's flip, so it finds no error and the macro keeps its flips.
+    // The slot is taken as next where the port timing allows no other, and
+    // as later where it allows no earlier one. Between the two the flags
+    // seen settle it. Every decision records its own bounds.
+    function bit next_slot(int b, int s, longint accept_cycle, longint valid_cycle, bit [63:0] seen);
+      longint earliest = accept_cycle + DECIDE_AFTER;
+      longint latest   = valid_cycle - RESPONSE_AFTER;
+      bit     same_set = (last_set[b] == s) && !relaxed[b];
+      bit     sure     = latest - last_earliest[b] < 4;
+      bit     possible = earliest - last_latest[b] < 4;
+      if (earliest < last_earliest[b] + 2)
+        earliest = last_earliest[b] + 2;
+      last_set[b] = s;
+      last_earliest[b] = earliest;
+      last_latest[b] = latest;
+      return same_set && (sure || (possible && !(seen[RSP_CORR] || seen[RSP_UNCORR])));
+    endfunction
+
     // A transaction that must read its set reports exactly what it found.
     // Under a sticky injection the flips are not followed: a flag is
     // allowed where the set may hold a flip, and required where the last
@@ -584,6 +621,7 @@
       r.response[RSP_PORT] = port;
       r.response[RSP_BANK_LSB +: 2] = b[1:0];
       r.response[RSP_ORDER_LSB +: 8] = order;
+      r.bypass = next_slot(b, s, accept_cycle, valid_cycle, seen);
 
       expire(b, accept_cycle);
       if (!port)
@@ -594,7 +632,8 @@
       // Illegal opcode, even for a pending line, never with sharers unknown
       if (illegal) begin
         r.response[RSP_OUT_LSB +: 3] = OUT_ILLEGAL;
-        maybe_read_set(b, s, accept_cycle, seen, r);
+        if (!r.bypass)
+          maybe_read_set(b, s, accept_cycle, seen, r);
         finish(b, s, valid_cycle, r);
         return r;
       end
@@ -606,7 +645,8 @@
         if (surely_pending(match, valid_cycle) || seen_outcome == OUT_RETRY) begin
           bit unread = flips_pending(b, s) && !(seen[RSP_CORR] || seen[RSP_UNCORR]);
           r.response[RSP_OUT_LSB +: 3] = OUT_RETRY;
-          maybe_read_set(b, s, accept_cycle, seen, r);
+          if (!r.bypass)
+            maybe_read_set(b, s, accept_cycle, seen, r);
           r.response[RSP_UNKNOWN] = set_has_lost(b, s);
           if (unread || relaxed[b])
             r.care[RSP_UNKNOWN] = 0;
@@ -616,7 +656,8 @@
         free_through(b, match);
       end
 
-      read_set(b, s, accept_cycle, seen, r);
+      if (!r.bypass)
+        read_set(b, s, accept_cycle, seen, r);
       w = find_way(b, s, t);
 
       // Eviction
@@ -720,6 +761,10 @@
       bit side = r.response[RSP_SIDE];
       if (r.response[RSP_OUT_LSB +: 3] == OUT_RETRY && retries[side] != 16'hFFFF && !freeze)
         retries[side]++;
+      // A bypassed write puts the changed way back without the flips that
+      // the macro held there. Its neighbour in the macro word keeps them.
+      if (r.changed && r.bypass)
+        flips[b][s][r.way] = 0;
       if (r.changed)
         inject_into(b, s, r.way);
       if (relaxed[b]) begin
--- a/tb/wdir_tb.sv
+++ b/tb/wdir_tb.sv
@@ -892,16 +892,17 @@
     score.max_latency = 0;
     score.check_wait = 1;
     case (test)
-      "workload":     test_workload();
-      "latency":      test_latency();
-      "collide":      test_collide();
-      "backpressure": test_backpressure();
-      "victims":      test_victims();
-      "ecc":          test_ecc();
-      "resets":       test_resets();
-      "ring":         test_ring();
-      "random":       test_random();
-      default:        fail($sformatf("unknown test %s", test));
+      "workload":      test_workload();
+      "latency":       test_latency();
+      "collide":       test_collide();
+      "backpressure":  test_backpressure();
+      "victims":       test_victims();
+      "ecc":           test_ecc();
+      "inject_bypass": test_inject_bypass();
+      "resets":        test_resets();
+      "ring":          test_ring();
+      "random":        test_random();
+      default:         fail($sformatf("unknown test %s", test));
     endcase
   endtask
 
@@ -2623,6 +2624,610 @@
     check_registers();
     if (model.corrected[3] == 0)
       fail("sticky injection corrected nothing");
+
+    // Flips against the same-set bypass, in this run because sign-off
+    // takes at most twelve runs of the bench
+    settle();
+    test_inject_bypass();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Flips against the same-set bypass
+  // ------------------------------------------------------------------
+
+  // First set from the given one on whose ways are all free and clean
+  function automatic int empty_set(int bank, int first);
+    for (int i = 0; i < SETS; i++) begin
+      int set  = (first + i) % SETS;
+      bit used = model.flips_pending(bank, set);
+      for (int w = 0; w < ways; w++)
+        if (model.state[bank][set][w] != ST_INVALID)
+          used = 1;
+      if (!used)
+        return set;
+    end
+    return -1;
+  endfunction
+
+  // Each case arms one flip with the bank idle. A read that changes one
+  // way is accepted at one edge and further reads at the edges after it,
+  // so that each takes the next read slot of the bank, and the set
+  // through the bypass where it follows a read of the same set. None of
+  // the bypassed reads may see the flip, their writes must keep it, and
+  // the next read from the macro must find it.
+  //
+  // The first read is accepted in the phase of the bank's cadence in which
+  // a lone transfer takes 10 cycles, which the last fill read shows. In the
+  // other phase the second read reaches the bank too late for the next
+  // read slot, and reads the flip from the macro one slot later.
+  int next_slot_reads = 0;
+
+  // Lines in ways 0, 1, 2, ... one at a time, by requester 1, half the
+  // ways and at least three unless a count is given
+  task automatic fill_ways(input int bank, input int set, input string name, output int phase,
+                           input int count = 0);
+    int              lines = (count > 0) ? count : (ways / 2 < 3) ? 3 : ways / 2;
+    wdir_tb_transfer t;
+    for (int w = 0; w < lines; w++) begin
+      t = send(0, word_of(OP_READ, 1, line_of(bank, set, 500 + w)));
+      wait_answer(t);
+      if (t.outcome() != OUT_GRANT_NEW || t.result == null || t.result.way != w)
+        fail($sformatf("%s: fill of way %0d answered %s", name, w, response_text(t.response)));
+    end
+    phase = (t.accept_cycle + (t.valid_cycle - 1 - t.accept_cycle == 10 ? 0 : 1)) % 2;
+  endtask
+
+  // Error count set to a known start, then the flip armed
+  task automatic arm_flip(input int bank, input int bit_a, input int bit_b, output bit [7:0] count,
+                          output bit [31:0] start);
+    bit [31:0] value;
+    count = (bit_b >= 0) ? REG_UNCORRECTED + 4*bank : REG_CORRECTED + 4*bank;
+    start = 32'h0000_0040 + bank;
+    settle();
+    reg_write(count, start);
+    reg_write(REG_INJECT, inject_word(bank, bit_a, bit_b));
+    reg_read(REG_INJECT, value);
+  endtask
+
+  // Waits so that a transfer sent next is accepted two edges later, in
+  // the given phase
+  task automatic align_phase(input int phase);
+    cycles(1);
+    if ((cycle + 2) % 2 != phase)
+      cycles(1);
+  endtask
+
+  // Each read of a chain answered GRANT_HIT without flags, the first after
+  // 10 cycles and each next one two cycles after the one before it, in the
+  // next read slot. changes[i] is the way that read i changes, or -1, and
+  // bypass[i] tells whether it follows a read of its own set.
+  task automatic check_chain(input wdir_tb_transfer chain [$], input int changes [$], input bit bypass [$],
+                             input string name);
+    if (chain[0].valid_cycle - 1 - chain[0].accept_cycle != 10)
+      fail($sformatf("%s: first read answered after %0d cycles, 10 expected", name,
+                     chain[0].valid_cycle - 1 - chain[0].accept_cycle));
+    foreach (chain[i]) begin
+      if (chain[i].outcome() != OUT_GRANT_HIT || chain[i].response[RSP_CORR] || chain[i].response[RSP_UNCORR] ||
+          chain[i].response[RSP_UNKNOWN])
+        fail($sformatf("%s: read %0d answered %s, GRANT_HIT without flags expected", name, i,
+                       response_text(chain[i].response)));
+      if (chain[i].result == null)
+        fail($sformatf("%s: read %0d has no decision in the reference model", name, i));
+      else if (chain[i].result.changed != (changes[i] >= 0) || (changes[i] >= 0 && chain[i].result.way != changes[i]))
+        fail($sformatf("%s: read %0d changed %s, %s expected", name, i,
+                       chain[i].result.changed ? $sformatf("way %0d", chain[i].result.way) : "nothing",
+                       changes[i] >= 0 ? $sformatf("way %0d", changes[i]) : "nothing"));
+      else if (chain[i].result.bypass != bypass[i])
+        fail($sformatf("%s: read %0d %s the bypass in the reference model", name, i,
+                       bypass[i] ? "did not take" : "took"));
+      if (i > 0 && chain[i].valid_cycle != chain[i-1].valid_cycle + 2)
+        fail($sformatf("%s: read %0d answered %0d cycles after the one before it, 2 expected", name, i,
+                       chain[i].valid_cycle - chain[i-1].valid_cycle));
+      else if (i > 0 && bypass[i])
+        next_slot_reads++;
+    end
+  endtask
+
+  // The next read of the flipped way from the macro, the flip's class in
+  // its flags and count
+  task automatic expect_flip(input int bank, input int set, input int way, input bit double_flip,
+                             input bit [7:0] count, input bit [31:0] start, input string name);
+    wdir_tb_transfer t;
+    bit [31:0]       value;
+    t = send(0, word_of(OP_READ, 60, line_of(bank, set, 500 + way)));
+    wait_answer(t);
+    if (!double_flip && !(t.outcome() == OUT_GRANT_HIT && t.response[RSP_CORR] && !t.response[RSP_UNCORR]))
+      fail($sformatf("%s: the next read of way %0d answered %s, GRANT_HIT with ecc_corrected expected",
+                     name, way, response_text(t.response)));
+    if (double_flip && !(t.outcome() == OUT_GRANT_NEW && t.response[RSP_UNCORR] && t.response[RSP_UNKNOWN] &&
+                         model.state[bank][set][way] == ST_LOST))
+      fail($sformatf("%s: the next read of way %0d answered %s, way LOST with ecc_uncorrectable expected",
+                     name, way, response_text(t.response)));
+    reg_read(count, value);
+    if (value != start + 1)
+      fail($sformatf("%s: %s%0d reads %0d after the next read, %0d expected", name,
+                     double_flip ? "UNCORRECTED" : "CORRECTED", bank, value, start + 1));
+    reg_read(REG_INJECT, value);
+    if (value[INJ_ARMED])
+      fail($sformatf("%s: INJECT still armed", name));
+    if (double_flip) begin
+      reg_read(REG_STATUS, value);
+      if (!value[4 + bank])
+        fail($sformatf("%s: STATUS reads %08h, no LOST way in bank %0d", name, value, bank));
+    end
+  endtask
+
+  // A read that changes way first, then reads that change way second of
+  // the same set, each in the next read slot
+  task automatic next_slot_flip(input int bank, input int first, input int second, input int followers,
+                                input int bit_a, input int bit_b = -1);
+    int              set         = empty_set(bank, 200);
+    bit              double_flip = (bit_b >= 0);
+    bit [7:0]        count;
+    bit [31:0]       start;
+    wdir_tb_transfer chain [$];
+    int              changes [$];
+    bit              bypass [$];
+    int              phase;
+    string           name;
+
+    name = $sformatf("bank %0d set %0d, %s flip in way %0d, %0d next-slot writes of way %0d",
+                     bank, set, double_flip ? "double" : "single", first, followers, second);
+    if (set < 0) begin
+      fail($sformatf("bank %0d has no free set", bank));
+      return;
+    end
+    fill_ways(bank, set, name, phase);
+    arm_flip(bank, bit_a, bit_b, count, start);
+
+    // Back-to-back reads on lreq
+    align_phase(phase);
+    chain.push_back(send(0, word_of(OP_READ, 9, line_of(bank, set, 500 + first))));
+    for (int i = 0; i < followers; i++)
+      chain.push_back(send(0, word_of(OP_READ, 47 + i, line_of(bank, set, 500 + second))));
+    foreach (chain[i]) begin
+      wait_answer(chain[i]);
+      changes.push_back(i == 0 ? first : second);
+      bypass.push_back(i > 0);
+      if (chain[i].accept_cycle != chain[0].accept_cycle + i)
+        fail($sformatf("%s: read %0d accepted %0d edges after the first", name, i,
+                       chain[i].accept_cycle - chain[0].accept_cycle));
+    end
+    check_chain(chain, changes, bypass, name);
+
+    cycles(4);
+    expect_flip(bank, set, first, double_flip, count, start, name);
+    read_back(bank, set);
+  endtask
+
+  // A kept flip must not outlive the run of bypassed reads that keeps it.
+  // After the flip a read of another set of the bank reads the macro, and
+  // in the next read slot a read of that other set changes the other way
+  // of the flipped way's macro word. The flipped way of the other set must
+  // read back clean from the macro, and the flip itself is found in its
+  // own set.
+  task automatic flip_then_other_set(input int bank, input int first, input int bit_a, input int bit_b = -1);
+    int              set         = empty_set(bank, 200);
+    int              other       = empty_set(bank, set + 1);
+    bit              double_flip = (bit_b >= 0);
+    bit [7:0]        count;
+    bit [31:0]       start;
+    wdir_tb_transfer chain [$];
+    wdir_tb_transfer t;
+    int              phase;
+    string           name;
+
+    name = $sformatf("bank %0d sets %0d and %0d, %s flip in way %0d, then a read of the other set and a write of its way %0d",
+                     bank, set, other, double_flip ? "double" : "single", first, first ^ 1);
+    if (set < 0 || other < 0) begin
+      fail($sformatf("bank %0d has no two free sets", bank));
+      return;
+    end
+    fill_ways(bank, other, name, phase);
+    fill_ways(bank, set, name, phase);
+    arm_flip(bank, bit_a, bit_b, count, start);
+
+    // Flip, a read that changes nothing, then the other way of the word
+    align_phase(phase);
+    chain.push_back(send(0, word_of(OP_READ, 9, line_of(bank, set, 500 + first))));
+    chain.push_back(send(0, word_of(OP_READ, 1, line_of(bank, other, 500 + (first ^ 1)))));
+    chain.push_back(send(0, word_of(OP_READ, 47, line_of(bank, other, 500 + (first ^ 1)))));
+    foreach (chain[i]) begin
+      wait_answer(chain[i]);
+      if (chain[i].accept_cycle != chain[0].accept_cycle + i)
+        fail($sformatf("%s: read %0d accepted %0d edges after the first", name, i,
+                       chain[i].accept_cycle - chain[0].accept_cycle));
+    end
+    check_chain(chain, '{first, -1, first ^ 1}, '{0, 0, 1}, name);
+
+    // The other set from the macro, clean
+    cycles(4);
+    t = send(0, word_of(OP_READ, 60, line_of(bank, other, 500 + first)));
+    wait_answer(t);
+    if (t.outcome() != OUT_GRANT_HIT || t.response[RSP_CORR] || t.response[RSP_UNCORR] || t.response[RSP_UNKNOWN])
+      fail($sformatf("%s: the next read of way %0d of set %0d answered %s, GRANT_HIT without flags expected",
+                     name, first, other, response_text(t.response)));
+
+    cycles(4);
+    expect_flip(bank, set, first, double_flip, count, start, name);
+    read_back(bank, set);
+    read_back(bank, other);
+  endtask
+
+  // The kept flip is the one written, whatever INJECT holds later. After
+  // the flip, reads of the flipped line by its own requester, which change
+  // nothing, take every next read slot of the set while INJECT is
+  // rewritten over the ring, disarmed and with the other flip class and
+  // bits. A few more follow, and the run ends with a read that changes
+  // the other way of the word. The next read from the macro must show the
+  // flip as first written.
+  task automatic flip_then_rewrite(input int bank, input int first, input int bit_a, input int bit_b,
+                                   input bit [31:0] rewrite);
+    int              set         = empty_set(bank, 200);
+    bit              double_flip = (bit_b >= 0);
+    bit [7:0]        count;
+    bit [31:0]       start;
+    bit [63:0]       unchanged   = word_of(OP_READ, 9, line_of(bank, set, 500 + first));
+    wdir_tb_transfer chain [$];
+    int              changes [$];
+    bit              bypass [$];
+    bit              rewritten   = 0;
+    int              phase;
+    string           name;
+
+    name = $sformatf("bank %0d set %0d, %s flip in way %0d, INJECT rewritten to %08h in a run before a write of way %0d",
+                     bank, set, double_flip ? "double" : "single", first, rewrite, first ^ 1);
+    if (set < 0) begin
+      fail($sformatf("bank %0d has no free set", bank));
+      return;
+    end
+    fill_ways(bank, set, name, phase);
+    arm_flip(bank, bit_a, bit_b, count, start);
+
+    // The ring write starts once the flip is answered, and the run is fed
+    // until it is done
+    align_phase(phase);
+    chain.push_back(send(0, word_of(OP_READ, 9, line_of(bank, set, 500 + first))));
+    chain.push_back(send(0, unchanged));
+    fork
+      begin
+        while (!chain[0].answered)
+          @(negedge clk);
+        reg_write(REG_INJECT, rewrite);
+        rewritten = 1;
+      end
+      begin
+        while (!rewritten) begin
+          if (send_q[0].size() < 2)
+            chain.push_back(send(0, unchanged));
+          @(negedge clk);
+        end
+      end
+    join
+    repeat (4)
+      chain.push_back(send(0, unchanged));
+    chain.push_back(send(0, word_of(OP_READ, 47, line_of(bank, set, 500 + (first ^ 1)))));
+    foreach (chain[i]) begin
+      wait_answer(chain[i]);
+      changes.push_back(i == 0 ? first : i == chain.size() - 1 ? first ^ 1 : -1);
+      bypass.push_back(i > 0);
+    end
+    if (chain[1].accept_cycle != chain[0].accept_cycle + 1)
+      fail($sformatf("%s: read 1 accepted %0d edges after the first", name,
+                     chain[1].accept_cycle - chain[0].accept_cycle));
+    check_chain(chain, changes, bypass, name);
+
+    cycles(4);
+    expect_flip(bank, set, first, double_flip, count, start, name);
+    read_back(bank, set);
+  endtask
+
+  // Every way keeps a flip in turn. A sticky flip lands in each way of
+  // one parity, changed one after another at the start of a run, and
+  // INJECT is rewritten over the ring while the run goes on, disarmed and
+  // with the other class and the bits swapped. The run ends with a write
+  // of the other way of each word, which must put every kept flip back as
+  // first written. A kept double that drops its second bit, or takes the
+  // rewritten class, leaves a single, which adds ecc_corrected to the
+  // next read from the macro. A kept single that takes a double class,
+  // kept or rewritten, becomes a double with the bit B of INJECT and
+  // leaves the way LOST, so single flips are armed with a bit B other
+  // than bit A.
+  //
+  // Each class reads with requesters of its own, because a set takes both
+  // runs and a read by a listed requester changes nothing.
+  task automatic kept_flip_run(input int bank, input int set, input int parity, input int phase,
+                               input bit double_flip, input int bit_a, input int bit_b);
+    bit [31:0]       armed     = inject_word(bank, bit_a, bit_b, 1);
+    bit [31:0]       rewrite   = inject_word(bank, bit_b, bit_a) & ~(32'd1 << INJ_ARMED);
+    int              flipper   = double_flip ? 9 : 10;
+    int              writer    = double_flip ? 47 : 48;
+    bit [63:0]       unchanged = word_of(OP_READ, 1, line_of(bank, set, 500 + parity));
+    int              flipped [$];
+    wdir_tb_transfer chain [$];
+    int              changes [$];
+    bit              bypass [$];
+    bit              rewritten = 0;
+    wdir_tb_transfer t;
+    string           name;
+
+    armed[INJ_DOUBLE]   = double_flip;
+    rewrite[INJ_DOUBLE] = !double_flip;
+    for (int w = parity; w < ways; w += 2)
+      flipped.push_back(w);
+    name = $sformatf("bank %0d set %0d, %s flips kept in ways %0d to %0d by twos, INJECT rewritten to %08h",
+                     bank, set, double_flip ? "double" : "single", flipped[0], flipped[$], rewrite);
+    settle();
+    reg_write(REG_INJECT, armed);
+
+    // The flips, then the run fed until the ring write is done
+    align_phase(phase);
+    foreach (flipped[i]) begin
+      chain.push_back(send(0, word_of(OP_READ, flipper, line_of(bank, set, 500 + flipped[i]))));
+      changes.push_back(flipped[i]);
+    end
+    fork
+      begin
+        while (!chain[flipped.size() - 1].answered)
+          @(negedge clk);
+        reg_write(REG_INJECT, rewrite);
+        rewritten = 1;
+      end
+      begin
+        while (!rewritten) begin
+          if (send_q[0].size() < 2) begin
+            chain.push_back(send(0, unchanged));
+            changes.push_back(-1);
+          end
+          @(negedge clk);
+        end
+      end
+    join
+    repeat (4) begin
+      chain.push_back(send(0, unchanged));
+      changes.push_back(-1);
+    end
+
+    // The other way of each word
+    foreach (flipped[i]) begin
+      chain.push_back(send(0, word_of(OP_READ, writer, line_of(bank, set, 500 + (flipped[i] ^ 1)))));
+      changes.push_back(flipped[i] ^ 1);
+    end
+    foreach (chain[i]) begin
+      wait_answer(chain[i]);
+      bypass.push_back(i > 0);
+    end
+    foreach (flipped[i])
+      if (chain[i].accept_cycle != chain[0].accept_cycle + i)
+        fail($sformatf("%s: read %0d accepted %0d edges after the first", name, i,
+                       chain[i].accept_cycle - chain[0].accept_cycle));
+    check_chain(chain, changes, bypass, name);
+
+    // A clean way of the set from the macro
+    cycles(4);
+    t = send(0, word_of(OP_READ, 1, line_of(bank, set, 500 + (parity ^ 1))));
+    wait_answer(t);
+    if (double_flip && (t.outcome() != OUT_GRANT_HIT || !t.response[RSP_UNCORR] || t.response[RSP_CORR]))
+      fail($sformatf("%s: the next read from the macro answered %s, GRANT_HIT with ecc_uncorrectable alone expected",
+                     name, response_text(t.response)));
+    if (!double_flip && (t.outcome() != OUT_GRANT_HIT || !t.response[RSP_CORR] || t.response[RSP_UNCORR]))
+      fail($sformatf("%s: the next read from the macro answered %s, GRANT_HIT with ecc_corrected alone expected",
+                     name, response_text(t.response)));
+    foreach (flipped[i])
+      if ((model.state[bank][set][flipped[i]] == ST_LOST) != double_flip)
+        fail($sformatf("%s: way %0d %s after the next read", name, flipped[i], double_flip ? "not LOST" : "LOST"));
+    read_back(bank, set);
+  endtask
+
+  // Both parities of a bank in two filled sets, single flips first, as
+  // a read that corrects them leaves the ways valid for the doubles. Bit
+  // 0 is one bit of each double flip, bit B in one parity and bit A in
+  // the other, and the banks take turns, so that a bit number that is
+  // never kept is seen in every way.
+  task automatic kept_flips(input int bank);
+    int        sets [2];
+    int        phase;
+    bit [31:0] start = 32'h0000_0050 + bank;
+    bit [31:0] value;
+    string     name = $sformatf("bank %0d, kept single flips", bank);
+
+    sets[0] = empty_set(bank, 200);
+    sets[1] = empty_set(bank, sets[0] + 1);
+    if (sets[0] < 0 || sets[1] < 0) begin
+      fail($sformatf("bank %0d has no two free sets", bank));
+      return;
+    end
+    foreach (sets[i])
+      fill_ways(bank, sets[i], $sformatf("bank %0d set %0d, kept flips", bank, sets[i]), phase, ways);
+
+    // Single flips, one correction a run
+    settle();
+    reg_write(REG_CORRECTED + 4*bank, start);
+    reg_write(REG_UNCORRECTED + 4*bank, start);
+    for (int parity = 0; parity < 2; parity++) begin
+      kept_flip_run(bank, sets[parity], parity, phase, 0, (parity ? 44 : 20) + 5 * bank, (parity ? 7 : 31) + 5 * bank);
+      reg_read(REG_CORRECTED + 4*bank, value);
+      if (value != start + parity + 1)
+        fail($sformatf("%s: CORRECTED%0d reads %0d after %0d runs, %0d expected", name, bank, value, parity + 1,
+                       start + parity + 1));
+    end
+    reg_read(REG_UNCORRECTED + 4*bank, value);
+    if (value != start)
+      fail($sformatf("%s: UNCORRECTED%0d reads %0d, %0d expected", name, bank, value, start));
+
+    // Double flips
+    for (int parity = 0; parity < 2; parity++) begin
+      int bit_x = (parity ? 38 : 13) + 7 * bank;
+      if (parity == bank % 2)
+        kept_flip_run(bank, sets[parity], parity, phase, 1, bit_x, 0);
+      else
+        kept_flip_run(bank, sets[parity], parity, phase, 1, 0, bit_x);
+    end
+  endtask
+
+  // Every value of bit A in a kept double flip, with bit B its
+  // complement. The flips land in the ways of one parity of a filled set,
+  // one at a time, each armed over the ring while reads that change
+  // nothing keep the set in the bypass. The run ends with a write of the
+  // other way of each word. A kept flip put back with a wrong bit B is
+  // still a double, unless that bit equals bit A, which leaves a single
+  // and adds ecc_corrected to the next read from the macro.
+  task automatic kept_bit_run(input int bank, input int set, input int parity, input int phase,
+                              input int bits [$]);
+    bit [63:0]       unchanged = word_of(OP_READ, 1, line_of(bank, set, 500 + parity));
+    int              flipped [$];
+    wdir_tb_transfer chain [$];
+    int              changes [$];
+    bit              bypass [$];
+    bit              armed;
+    int              last;
+    int              head = 0;
+    wdir_tb_transfer t;
+    string           name;
+
+    foreach (bits[i])
+      flipped.push_back(parity + 2 * i);
+    name = $sformatf("bank %0d set %0d, double flips kept in ways %0d to %0d by twos, bit A from %0d to %0d",
+                     bank, set, flipped[0], flipped[$], bits[0], bits[$]);
+    settle();
+    reg_write(REG_INJECT, inject_word(bank, bits[0], 63 - bits[0]));
+
+    // Each flip armed while the run is fed. Ten reads in flight take
+    // every read slot, and no more are sent, so that the answer to a
+    // flip, which the next ring write waits for, comes soon.
+    align_phase(phase);
+    chain.push_back(send(0, word_of(OP_READ, 9, line_of(bank, set, 500 + flipped[0]))));
+    changes.push_back(flipped[0]);
+    for (int i = 1; i < flipped.size(); i++) begin
+      last = chain.size() - 1;
+      armed = 0;
+      fork
+        begin
+          while (!chain[last].answered)
+            @(negedge clk);
+          reg_write(REG_INJECT, inject_word(bank, bits[i], 63 - bits[i]));
+          armed = 1;
+        end
+        begin
+          while (!armed) begin
+            while (chain[head].answered)
+              head++;
+            if (send_q[0].size() < 2 && chain.size() - head < 10) begin
+              chain.push_back(send(0, unchanged));
+              changes.push_back(-1);
+            end
+            @(negedge clk);
+          end
+        end
+      join
+      chain.push_back(send(0, word_of(OP_READ, 9, line_of(bank, set, 500 + flipped[i]))));
+      changes.push_back(flipped[i]);
+    end
+
+    // The other way of each word
+    foreach (flipped[i]) begin
+      chain.push_back(send(0, word_of(OP_READ, 47, line_of(bank, set, 500 + (flipped[i] ^ 1)))));
+      changes.push_back(flipped[i] ^ 1);
+    end
+    foreach (chain[i]) begin
+      wait_answer(chain[i]);
+      bypass.push_back(i > 0);
+    end
+    check_chain(chain, changes, bypass, name);
+
+    // A clean way of the set from the macro
+    cycles(4);
+    t = send(0, word_of(OP_READ, 1, line_of(bank, set, 500 + (parity ^ 1))));
+    wait_answer(t);
+    if (t.outcome() != OUT_GRANT_HIT || !t.response[RSP_UNCORR] || t.response[RSP_CORR])
+      fail($sformatf("%s: the next read from the macro answered %s, GRANT_HIT with ecc_uncorrectable alone expected",
+                     name, response_text(t.response)));
+    foreach (flipped[i])
+      if (model.state[bank][set][flipped[i]] != ST_LOST)
+        fail($sformatf("%s: way %0d not LOST after the next read", name, flipped[i]));
+    read_back(bank, set);
+  endtask
+
+  // Half the ways of a set take a value of bit A each, so a set is
+  // filled for each run, and the parity alternates
+  task automatic kept_bit_sweep(input int bank);
+    int set = 199;
+    int phase;
+    int bits [$];
+
+    for (int run = 0; run * (ways / 2) < 64; run++) begin
+      set = empty_set(bank, set + 1);
+      if (set < 0) begin
+        fail($sformatf("bank %0d has no free set", bank));
+        return;
+      end
+      fill_ways(bank, set, $sformatf("bank %0d set %0d, kept bit sweep", bank, set), phase, ways);
+      bits.delete();
+      for (int a = run * (ways / 2); a < (run + 1) * (ways / 2) && a < 64; a++)
+        bits.push_back(a);
+      kept_bit_run(bank, set, run % 2, phase, bits);
+    end
+  endtask
+
+  // Kept double flips whose bits A and B differ in one bit only, that
+  // bit set in bit A and clear in bit B and the reverse, for each of the
+  // six bits. Each pair is kept once in the even ways, way 0 among them,
+  // and once in the odd ways, the last one among them, so that every way
+  // of the selection carries it. A kept flip that loses that one bit of
+  // bit A or bit B becomes a single, and the next read from the macro
+  // adds ecc_corrected to ecc_uncorrectable.
+  task automatic kept_pair_runs(input int bank);
+    int set = 199;
+    int phase;
+
+    for (int position = 0; position < 6; position++)
+      for (int order = 0; order < 2; order++)
+        for (int parity = 0; parity < 2; parity++) begin
+          int low = ((13 * position + 22 + 19 * order) % 64) & ~(1 << position);
+          int high = low | (1 << position);
+          set = empty_set(bank, set + 1);
+          if (set < 0) begin
+            fail($sformatf("bank %0d has no free set", bank));
+            return;
+          end
+          fill_ways(bank, set, $sformatf("bank %0d set %0d, kept pairs", bank, set), phase, ways);
+          if (order == 0)
+            kept_flip_run(bank, set, parity, phase, 1, high, low);
+          else
+            kept_flip_run(bank, set, parity, phase, 1, low, high);
+        end
+  endtask
+
+  // The way after the flipped one shares its macro word, and way 2 lies
+  // in the next macro. Every bank takes single and double flips in a
+  // shared word, doubles with bit 0 as either bit, so that a second bit
+  // that is lost or taken as 0 leaves a single flip. The rewrites turn a
+  // double flip's bits, swapped, into a single flip, and the last one a
+  // single flip into a double one.
+  task automatic test_inject_bypass();
+    next_slot_flip(0, 1, 0, 1, 30);
+    next_slot_flip(1, 1, 0, 1, 33, 45);
+    next_slot_flip(2, 1, 2, 1, 5);
+    next_slot_flip(3, 1, 2, 1, 40, 58);
+    next_slot_flip(0, 0, 1, 2, 52);
+    next_slot_flip(1, 1, 0, 2, 12, 19);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      int first = bank % 2;
+      int shift = 7 * bank;
+      if (bank != 0)
+        next_slot_flip(bank, first, first ^ 1, 1, 3 + shift);
+      next_slot_flip(bank, first ^ 1, first, 1, 0, 21 + shift);
+      next_slot_flip(bank, first, first ^ 1, 2, 37 + shift, 0);
+      flip_then_other_set(bank, first, 9 + shift, bank % 2 ? 50 - shift : -1);
+      flip_then_rewrite(bank, first ^ 1, 26 + shift, 5 + shift,
+                        inject_word(bank, 5 + shift, 26 + shift) & ~(32'd1 << INJ_ARMED) & ~(32'd1 << INJ_DOUBLE));
+      kept_flips(bank);
+    end
+    flip_then_rewrite(2, 0, 44, -1, inject_word(2, 44, 11) & ~(32'd1 << INJ_ARMED));
+    kept_bit_sweep(1);
+    kept_pair_runs(0);
+    check_registers();
+    $display("BENCH NOTE %0d reads took the next read slot of their set past a flip", next_slot_reads);
   endtask
 
   // ------------------------------------------------------------------
@@ -2965,6 +3570,14 @@
     bit [7:0]  unknown [5] = '{8'h01, 8'h3C, 8'h40, 8'h7C, 8'hFF};
     bit [7:0]  limits [4]  = '{8'h00, 8'hFF, 8'h5A, 8'd32};
 
+    // One transfer a port
+    // The start-up transfers can all be taken in the first two reset edges,
+    // which drop them, so the run sends its own to have responses compared.
+    settle();
+    for (int p = 0; p < PORTS; p++)
+      void'(send(p, random_request(p, p % BANKS, $urandom_range(255), $urandom_range(7))));
+    settle();
+
     // Every register
     check_registers();
     reg_read(REG_REINIT, value);
@@ -3176,15 +3789,16 @@
   // About three times the cycles that each run takes
   function automatic real watchdog_cycles(string name);
     case (name)
-      "workload":     return 40000.0;
-      "latency":      return 15000.0;
-      "collide":      return 80000.0;
-      "backpressure": return 40000.0;
-      "victims":      return 110000.0;
-      "ecc":          return 800000.0;
-      "resets":       return 300000.0;
-      "ring":         return 120000.0;
-      default:        return 40000.0;
+      "workload":      return 40000.0;
+      "latency":       return 15000.0;
+      "collide":       return 80000.0;
+      "backpressure":  return 40000.0;
+      "victims":       return 110000.0;
+      "ecc":           return 800000.0;
+      "inject_bypass": return 230000.0;
+      "resets":        return 300000.0;
+      "ring":          return 120000.0;
+      default:         return 40000.0;
     endcase
   endfunction
 
