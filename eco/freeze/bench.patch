diff --git a/model/wdir_ref_pkg.sv b/model/wdir_ref_pkg.sv
index dd88509..f324cb2 100644
--- a/model/wdir_ref_pkg.sv
+++ b/model/wdir_ref_pkg.sv
@@ -16,9 +16,10 @@ package wdir_ref_pkg;
   localparam int ACK_DELAY = 4;
   localparam int PATH_IN   = 3;
 
-  // Register map revision 2
-  localparam bit [7:0] REVISION           = 8'h02;
+  // Register map revision 3
+  localparam bit [7:0] REVISION           = 8'h03;
   localparam bit [7:0] RETRY_COUNTERS [2] = '{8'h34, 8'h38};
+  localparam int       FREEZE_BIT         = 31;
 
   // ====================================================================
   // Pending victim
@@ -83,6 +84,7 @@ package wdir_ref_pkg;
     bit [15:0] uncorrected [BANKS];
     bit [31:0] inject = 0;
     bit [15:0] retries [2];
+    bit        freeze = 0;
 
     function new();
       reset();
@@ -106,6 +108,7 @@ package wdir_ref_pkg;
       age_limit = AGE_DEFAULT;
       inject = 0;
       retries = '{0, 0};
+      freeze = 0;
     endfunction
 
     function void clear_bank(int b);
@@ -211,6 +214,20 @@ package wdir_ref_pkg;
       return {16'h5744, 8'(ways), REVISION};
     endfunction
 
+    // FREEZE is bit 31 of RETRY_LOCAL only
+    function bit [31:0] retry_word(int side);
+      bit [31:0] value = 32'(retries[side]);
+      if (side == 0)
+        value[FREEZE_BIT] = freeze;
+      return value;
+    endfunction
+
+    function void write_retry(int side, bit [31:0] value);
+      retries[side] = value[15:0];
+      if (side == 0)
+        freeze = value[FREEZE_BIT];
+    endfunction
+
     function bit [31:0] status_word();
       bit [31:0] value = 0;
       for (int b = 0; b < BANKS; b++)
@@ -701,7 +718,7 @@ package wdir_ref_pkg;
 
     function void finish(int b, int s, longint valid_cycle, wdir_ref_result r);
       bit side = r.response[RSP_SIDE];
-      if (r.response[RSP_OUT_LSB +: 3] == OUT_RETRY && retries[side] != 16'hFFFF)
+      if (r.response[RSP_OUT_LSB +: 3] == OUT_RETRY && retries[side] != 16'hFFFF && !freeze)
         retries[side]++;
       if (r.changed)
         inject_into(b, s, r.way);
diff --git a/tb/wdir_tb.sv b/tb/wdir_tb.sv
index 4d5a645..610c3ca 100644
--- a/tb/wdir_tb.sv
+++ b/tb/wdir_tb.sv
@@ -608,8 +608,8 @@ module wdir_tb;
       REG_STATUS:        begin value = model.status_word(); mask = 32'h0000_00FF; end
       REG_REINIT:        mask = 32'h0000_000F;
       REG_INJECT:        begin value = model.inject; mask = 32'h003F_3F37; end
-      RETRY_COUNTERS[0]: value = model.retries[0];
-      RETRY_COUNTERS[1]: value = model.retries[1];
+      RETRY_COUNTERS[0]: value = model.retry_word(0);
+      RETRY_COUNTERS[1]: value = model.retry_word(1);
       default: begin
         if (address >= REG_CORRECTED && address < REG_INJECT && address[1:0] == 0) begin
           int b = (address - REG_CORRECTED) / 4 % 4;
@@ -684,8 +684,8 @@ module wdir_tb;
     case (address)
       REG_AGE_LIMIT:     model.age_limit = value[7:0];
       REG_INJECT:        model.write_inject(value);
-      RETRY_COUNTERS[0]: model.retries[0] = value[15:0];
-      RETRY_COUNTERS[1]: model.retries[1] = value[15:0];
+      RETRY_COUNTERS[0]: model.write_retry(0, value);
+      RETRY_COUNTERS[1]: model.write_retry(1, value);
       REG_REINIT: begin
         for (int b = 0; b < BANKS; b++)
           if (value[b])
@@ -1929,17 +1929,141 @@ module wdir_tb;
     end
     if (turns[0] != turns[1])
       fail($sformatf("RETRY_LOCAL counted after a write from %0d edges, RETRY_REMOTE from %0d", turns[0], turns[1]));
+    freeze_against_count(victim, turns[1]);
+    retry_freeze(victim);
     ack_hold = 0;
     settle();
   endtask
 
+  // FREEZE set and then cleared by writes of RETRY_LOCAL against one
+  // RETRY on the remote side, swept as in write_against_count. A count
+  // that lands after the setting write is dropped and one that lands
+  // after the clearing write is kept, so both sweeps must turn at the
+  // edge where a write wins over a count.
+  task automatic freeze_against_count(input bit [41:0] victim, input int turn);
+    bit [1:0][1:0] crossed = '0;
+
+    reg_write(RETRY_COUNTERS[1], 32'h0000_0100);
+    rsp_hold[1] = 1;
+    for (int offset = -2; offset <= 6; offset++)
+      for (int clear = 0; clear < 2; clear++) begin
+        bit [31:0]       written = {!clear[0], 15'h0000, 16'(32 * (offset + 3) + clear)};
+        bit [15:0]       previous = model.retries[1];
+        bit [31:0]       echo;
+        bit [31:0]       value;
+        bit [2:0]        status;
+        bit              got;
+        bit              counted;
+        bit              expected;
+        longint          reference;
+        int              count = 0;
+        wdir_tb_transfer t;
+
+        t = send(2, word_of(OP_READ, 47, victim));
+        while (rsp_valid[1] !== 1'b1 && count < 200) begin
+          @(negedge clk);
+          count++;
+        end
+        fork
+          u_ring.access(1, RETRY_COUNTERS[0], written, got, status, echo);
+          begin
+            write_reference(reference);
+            rsp_pulse[1] = (reference != 0 ? reference : cycle + 6) + offset;
+            if (rsp_pulse[1] < cycle + 2)
+              fail($sformatf("FREEZE: handover at edge %0d already past", rsp_pulse[1]));
+          end
+        join
+        wait_answer(t);
+        if (t.outcome() != OUT_RETRY || t.response_cycle != rsp_pulse[1])
+          fail($sformatf("FREEZE: %s handed over at edge %0d, expected RETRY at edge %0d",
+                         outcome_name(t.outcome()), t.response_cycle, rsp_pulse[1]));
+        if (!got || status != RING_OK || echo != written)
+          fail($sformatf("FREEZE: write of %08h answered %0d, status %0d data %08h", written, got, status, echo));
+        model.write_retry(0, written);
+
+        reg_read(RETRY_COUNTERS[1], value, 0);
+        counted  = value == 32'(previous) + 1;
+        expected = clear ? offset >= turn : offset < turn;
+        if (value != 32'(previous) && !counted)
+          fail($sformatf("RETRY_REMOTE reads %08h after one RETRY from %04h", value, previous));
+        else if (reference != 0 && counted != expected)
+          fail($sformatf("RETRY_REMOTE %s a RETRY handed over %0d edges from the reference of a write %0s FREEZE, where a write wins from %0d",
+                         counted ? "counted" : "dropped", offset, clear ? "clearing" : "setting", turn));
+        else if (reference != 0)
+          crossed[clear][counted] = 1;
+        model.retries[1] = value[15:0];
+        reg_read(RETRY_COUNTERS[0], value);
+      end
+    rsp_hold[1] = 0;
+    rsp_pulse[1] = 0;
+    if (crossed != '1)
+      fail("FREEZE: the sweeps did not cross the write's edge");
+  endtask
+
+  // Both counters stopped by FREEZE while both sides are answered RETRY,
+  // written while frozen, and counting again once FREEZE is cleared
+  task automatic retry_freeze(input bit [41:0] victim);
+    bit [1:0][15:0] counts;
+    bit [1:0][15:0] previous;
+    bit [31:0]      value;
+    longint         seen [2];
+
+    // Stopped
+    reg_write(RETRY_COUNTERS[1], 32'h0000_0200);
+    reg_write(RETRY_COUNTERS[0], 32'h8000_0100);
+    seen = retries_seen;
+    retry_traffic(victim, 150);
+    wait_responses();
+    check_retries(counts);
+    if (retries_seen[0] == seen[0] || retries_seen[1] == seen[1])
+      fail("no RETRY handed over on both sides with FREEZE set");
+    if (counts[0] != 16'h0100 || counts[1] != 16'h0200)
+      fail($sformatf("retry counters read %04h and %04h after %0d and %0d RETRY responses with FREEZE set",
+                     counts[0], counts[1], retries_seen[0] - seen[0], retries_seen[1] - seen[1]));
+
+    // Written while frozen
+    fork
+      retry_traffic(victim, 700);
+      begin
+        cycles(20);
+        reg_write(RETRY_COUNTERS[1], 32'h0000_1234);
+        reg_write(RETRY_COUNTERS[0], 32'h8000_4321);
+        seen = retries_seen;
+      end
+    join
+    wait_responses();
+    check_retries(counts);
+    if (retries_seen[0] == seen[0] || retries_seen[1] == seen[1])
+      fail("no RETRY handed over on both sides after the writes with FREEZE set");
+    if (counts[0] != 16'h4321 || counts[1] != 16'h1234)
+      fail($sformatf("retry counters read %04h and %04h after writes of 4321 and 1234 with FREEZE set",
+                     counts[0], counts[1]));
+
+    // Cleared, and counting again
+    reg_write(RETRY_COUNTERS[0], 32'h7FFF_0010);
+    reg_read(RETRY_COUNTERS[0], value);
+    if (value != 32'h0000_0010)
+      fail($sformatf("RETRY_LOCAL reads %08h after a write of 7fff0010", value));
+    previous = {16'h1234, 16'h0010};
+    seen = retries_seen;
+    retry_traffic(victim, 100);
+    wait_responses();
+    check_retries(counts);
+    for (int s = 0; s < 2; s++)
+      if (retries_seen[s] == seen[s] || counts[s] - previous[s] != retries_seen[s] - seen[s])
+        fail($sformatf("%s counted %0d of %0d RETRY responses after FREEZE was cleared",
+                       retry_name(s), 16'(counts[s] - previous[s]), retries_seen[s] - seen[s]));
+  endtask
+
   // Both counters through a ring reset and then a core reset, each alone,
   // while both sides are answered RETRY. The ring reset leaves them
   // counting. The core reset clears them, the remote one saturated by then,
-  // and both count again from zero.
+  // and both count again from zero. The same again with FREEZE set, which
+  // the ring reset keeps, with the counts, and the core reset clears.
   task automatic retry_resets(input int bank, input int set);
     bit [41:0]      victim;
     bit [1:0][15:0] counts;
+    bit [31:0]      value;
     longint         seen [2];
 
     hold_victim(bank, set, victim);
@@ -1959,6 +2083,30 @@ module wdir_tb;
     ring_drain();
     check_retries(counts);
 
+    // FREEZE kept by a ring reset
+    reg_write(RETRY_COUNTERS[1], 32'h0000_0300);
+    reg_write(RETRY_COUNTERS[0], 32'h8000_0400);
+    fork
+      retry_traffic(victim, 400);
+      begin
+        cycles(100);
+        seen = retries_seen;
+        ring_reset(RING_RESET);
+        if (retries_seen[0] == seen[0] || retries_seen[1] == seen[1])
+          fail("no RETRY handed over on both sides during the ring reset with FREEZE set");
+      end
+    join
+    wait_responses();
+    ring_drain();
+    retry_once(victim, 0);
+    retry_once(victim, 1);
+    reg_read(RETRY_COUNTERS[0], value);
+    if (value != 32'h8000_0400)
+      fail($sformatf("RETRY_LOCAL reads %08h after a ring reset with FREEZE set, 80000400 expected", value));
+    reg_read(RETRY_COUNTERS[1], value);
+    if (value != 32'h0000_0300)
+      fail($sformatf("RETRY_REMOTE reads %08h after a ring reset with FREEZE set, 00000300 expected", value));
+
     reg_write(RETRY_COUNTERS[0], 32'h0000_4321);
     reg_write(RETRY_COUNTERS[1], 32'h0000_FFF0);
     fork
@@ -1986,6 +2134,38 @@ module wdir_tb;
     if (counts != {16'd1, 16'd1})
       fail($sformatf("retry counters read %04h and %04h after one RETRY each since the core reset",
                      counts[0], counts[1]));
+
+    // FREEZE cleared by a core reset
+    reg_write(RETRY_COUNTERS[1], 32'h0000_0500);
+    reg_write(RETRY_COUNTERS[0], 32'h8000_0600);
+    fork
+      retry_traffic(victim, 600);
+      begin
+        cycles(100);
+        check_retries(counts);
+        if (counts[0] != 16'h0600 || counts[1] != 16'h0500)
+          fail($sformatf("retry counters read %04h and %04h in RETRY traffic with FREEZE set",
+                         counts[0], counts[1]));
+        seen = retries_seen;
+        cycles(10);
+        if (retries_seen[0] == seen[0] || retries_seen[1] == seen[1])
+          fail("no RETRY handed over on both sides just before the core reset with FREEZE set");
+        core_reset(core_reset_cycles());
+      end
+    join
+    ack_hold = 0;
+    after_core_reset();
+    settle();
+    reg_read(RETRY_COUNTERS[0], value);
+    if (value[FREEZE_BIT])
+      fail($sformatf("RETRY_LOCAL reads %08h after a core reset", value));
+    hold_victim(bank, set, victim);
+    retry_once(victim, 0);
+    retry_once(victim, 1);
+    check_retries(counts);
+    if (counts != {16'd1, 16'd1})
+      fail($sformatf("retry counters read %04h and %04h after one RETRY each since a core reset with FREEZE set",
+                     counts[0], counts[1]));
     ack_hold = 0;
     settle();
   endtask
@@ -2803,6 +2983,15 @@ module wdir_tb;
     reg_write(RETRY_COUNTERS[0], 32'hA5A5_1234);
     reg_write(RETRY_COUNTERS[1], 32'h5A5A_FEDC);
     check_registers();
+
+    // FREEZE and the bits between it and the count
+    reg_write(RETRY_COUNTERS[0], 32'h7FFF_FFFF);
+    reg_read(RETRY_COUNTERS[0], value);
+    reg_write(RETRY_COUNTERS[0], 32'hFFFF_0000);
+    reg_read(RETRY_COUNTERS[0], value);
+    if (value != 32'h8000_0000)
+      fail($sformatf("RETRY_LOCAL reads %08h after a write of ffff0000", value));
+
     for (int b = 0; b < BANKS; b++) begin
       reg_write(REG_CORRECTED + 4*b, 0);
       reg_write(REG_UNCORRECTED + 4*b, 0);
