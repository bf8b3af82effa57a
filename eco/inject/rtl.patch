Flips kept through the bypass (Slice Interface, section 9.3, INJECT):
a transaction that takes its set through the same-set bypass holds the
previous transaction's entries before that transaction's flip, so a
write of a two-way macro word for one way would put the other way back
unflipped. Each way now keeps the flip that its macro word holds and
the decide register lacks, along a run of bypassed transactions, and
the write of the word for the other way applies it. A transaction that
reads the macro, a replay included, clears them.

--- a/rtl/wdir_bank.sv
+++ b/rtl/wdir_bank.sv
@@ -154,6 +154,8 @@
   logic                           decided_recent_write;
   logic [WAYS-1:0]                decided_inject_way;
   logic [WORD_BITS-1:0]           flip_mask;
+  logic [WAYS-1:0]                decided_carry_way;
+  logic [WORD_BITS-1:0]           carry_mask;
   logic                           init_active;
   logic [SET_BITS-1:0]            init_set;
   logic [WAYS-1:0][WORD_BITS-1:0] memory_entries;
@@ -173,6 +175,8 @@
     .decided_recent_write (decided_recent_write),
     .decided_inject_way   (decided_inject_way),
     .flip_mask            (flip_mask),
+    .decided_carry_way    (decided_carry_way),
+    .carry_mask           (carry_mask),
     .init_active          (init_active),
     .init_set             (init_set),
     .memory_entries       (memory_entries),
@@ -252,6 +256,9 @@
   logic [7:0]              victim_order;
   logic                    inject_now;
   logic                    lost_found;
+  logic                    flip_double_next;
+  logic [5:0]              flip_a_next;
+  logic [5:0]              flip_b_next;
 
   wdir_bank_decide #(
     .WAYS (WAYS)
@@ -286,13 +293,19 @@
     .found_pending_match    (found_pending_match),
     .slot_valid             (slot_valid),
     .slot_free              (slot_free),
+    .stage_bypass           (stage_bypass),
     .inject_enable          (inject_enable),
+    .inject_double_next     (flip_double_next),
+    .inject_bit_a_next      (flip_a_next),
+    .inject_bit_b_next      (flip_b_next),
     .decided_set            (decided_set),
     .decided_entries        (decided_entries),
     .decided_macro_write    (decided_macro_write),
     .decided_recent         (decided_recent),
     .decided_recent_write   (decided_recent_write),
     .decided_inject_way     (decided_inject_way),
+    .decided_carry_way      (decided_carry_way),
+    .carry_mask             (carry_mask),
     .decided_response_valid (decided_response_valid),
     .decided_response       (decided_response),
     .victim_push            (victim_push),
@@ -391,17 +404,20 @@
   );
 
   wdir_bank_inject u_inject (
-    .clk           (clk),
-    .rst_n         (bank_rst_n),
-    .inject_armed  (inject_armed),
-    .inject_sticky (inject_sticky),
-    .inject_double (inject_double),
-    .inject_bit_a  (inject_bit_a),
-    .inject_bit_b  (inject_bit_b),
-    .inject_now    (inject_now),
-    .inject_enable (inject_enable),
-    .flip_mask     (flip_mask),
-    .inject_done   (inject_done)
+    .clk              (clk),
+    .rst_n            (bank_rst_n),
+    .inject_armed     (inject_armed),
+    .inject_sticky    (inject_sticky),
+    .inject_double    (inject_double),
+    .inject_bit_a     (inject_bit_a),
+    .inject_bit_b     (inject_bit_b),
+    .inject_now       (inject_now),
+    .inject_enable    (inject_enable),
+    .flip_mask        (flip_mask),
+    .flip_double_next (flip_double_next),
+    .flip_a_next      (flip_a_next),
+    .flip_b_next      (flip_b_next),
+    .inject_done      (inject_done)
   );
 
 endmodule
--- a/rtl/wdir_bank_array.sv
+++ b/rtl/wdir_bank_array.sv
@@ -20,6 +20,8 @@
   input  logic                           decided_recent_write,
   input  logic [WAYS-1:0]                decided_inject_way,
   input  logic [WORD_BITS-1:0]           flip_mask,
+  input  logic [WAYS-1:0]                decided_carry_way,
+  input  logic [WORD_BITS-1:0]           carry_mask,
 
   input  logic                           init_active,
   input  logic [SET_BITS-1:0]            init_set,
@@ -48,9 +50,12 @@
     logic [2*WORD_BITS-1:0]    read_data;
     logic [1:0][WORD_BITS-1:0] written;
 
+    // The changed way takes the new flip and the other way of the word
+    // its carried one, so a way never takes both
     for (genvar half = 0; half < 2; half++) begin : g_half
       assign written[half] = decided_entries[2*macro+half]
-                             ^ (decided_inject_way[2*macro+half] ? flip_mask : '0);
+                             ^ ((decided_inject_way[2*macro+half] ? flip_mask : '0)
+                                | (decided_carry_way[2*macro+half] ? carry_mask : '0));
     end
 
     assign write      = init_active || (!read_cycle && decided_macro_write[macro]);
--- a/rtl/wdir_bank_decide.sv
+++ b/rtl/wdir_bank_decide.sv
@@ -41,7 +41,11 @@
 
   input  logic [VICTIM_SLOTS-1:0]        slot_valid,
   input  logic [VICTIM_SLOTS-1:0]        slot_free,
+  input  logic                           stage_bypass,
   input  logic                           inject_enable,
+  input  logic                           inject_double_next,
+  input  logic [5:0]                     inject_bit_a_next,
+  input  logic [5:0]                     inject_bit_b_next,
 
   output logic [SET_BITS-1:0]            decided_set,
   output logic [WAYS-1:0][WORD_BITS-1:0] decided_entries,
@@ -49,6 +53,8 @@
   output logic [WAYS-1:0]                decided_recent,
   output logic                           decided_recent_write,
   output logic [WAYS-1:0]                decided_inject_way,
+  output logic [WAYS-1:0]                decided_carry_way,
+  output logic [WORD_BITS-1:0]           carry_mask,
   output logic                           decided_response_valid,
   output logic [WORD_BITS-1:0]           decided_response,
 
@@ -258,6 +264,86 @@
   assign lost_found = decide_edge && replay && found_double_any;
 
   // ====================================================================
+  // Flips that the macro holds and the bypassed copy lacks
+  // ====================================================================
+
+  // A transaction that takes its set through the bypass reads the decide
+  // register, which holds the entries as the previous transaction
+  // decided them, before that transaction's flip. Each way keeps the
+  // flip that its macro word holds and the decide register lacks, along
+  // a run of bypassed transactions, so that a write of the word for the
+  // other way of the macro puts the flip back. A transaction that reads
+  // the macro, a replay included, clears them.
+  logic [WAYS-1:0]      carry_valid;
+  logic [WAYS-1:0]      carry_double;
+  logic [WAYS-1:0][5:0] carry_a;
+  logic [WAYS-1:0][5:0] carry_b;
+  logic [WAYS-1:0]      carry_take;
+  logic                 carry_double_next;
+  logic [5:0]           carry_a_next;
+  logic [5:0]           carry_b_next;
+
+  // Only the other way of the changed way's macro is written unchanged
+  for (genvar way = 0; way < WAYS; way++) begin : g_carry
+    assign carry_take[way] = stage_bypass && write_way[way ^ 1] && carry_valid[way];
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        carry_valid[way] <= 1'b0;
+      end else if (decide_edge) begin
+        if (replay) begin
+          carry_valid[way] <= 1'b0;
+        end else if (write_way[way]) begin
+          carry_valid[way] <= inject_now;
+        end else if (!stage_bypass) begin
+          carry_valid[way] <= 1'b0;
+        end
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (inject_now && write_way[way]) begin
+        carry_double[way] <= inject_double_next;
+        carry_a[way]      <= inject_bit_a_next;
+        carry_b[way]      <= inject_bit_b_next;
+      end
+    end
+  end
+
+  always_comb begin
+    carry_double_next = 1'b0;
+    carry_a_next      = '0;
+    carry_b_next      = '0;
+    for (int way = 0; way < WAYS; way++) begin
+      if (carry_take[way]) begin
+        carry_double_next = carry_double_next | carry_double[way];
+        carry_a_next      = carry_a_next | carry_a[way];
+        carry_b_next      = carry_b_next | carry_b[way];
+      end
+    end
+  end
+
+  logic       carry_double_q;
+  logic [5:0] carry_a_q;
+  logic [5:0] carry_b_q;
+
+  always_ff @(posedge clk) begin
+    if (decide_edge) begin
+      carry_double_q <= carry_double_next;
+      carry_a_q      <= carry_a_next;
+      carry_b_q      <= carry_b_next;
+    end
+  end
+
+  always_comb begin
+    carry_mask            = '0;
+    carry_mask[carry_a_q] = 1'b1;
+    if (carry_double_q) begin
+      carry_mask[carry_b_q] = 1'b1;
+    end
+  end
+
+  // ====================================================================
   // Decide register
   // ====================================================================
 
@@ -267,6 +353,7 @@
       decided_macro_write    <= '0;
       decided_recent_write   <= 1'b0;
       decided_inject_way     <= '0;
+      decided_carry_way      <= '0;
       decided_response_valid <= 1'b0;
       err_corrected          <= 1'b0;
       err_uncorrected        <= 1'b0;
@@ -274,6 +361,7 @@
       decided_macro_write    <= decide_edge ? next_macro_write : '0;
       decided_recent_write   <= decide_edge && !replay && mark;
       decided_inject_way     <= inject_now ? write_way : '0;
+      decided_carry_way      <= decide_edge && !replay ? carry_take : '0;
       decided_response_valid <= decide_edge && !replay;
       err_corrected          <= decide_edge && replay && found_single_any;
       err_uncorrected        <= decide_edge && replay && found_double_any;
--- a/rtl/wdir_bank_inject.sv
+++ b/rtl/wdir_bank_inject.sv
@@ -17,6 +17,9 @@
   input  logic                 inject_now,
   output logic                 inject_enable,
   output logic [WORD_BITS-1:0] flip_mask,
+  output logic                 flip_double_next,
+  output logic [5:0]           flip_a_next,
+  output logic [5:0]           flip_b_next,
   output logic                 inject_done
 );
 
@@ -79,6 +82,11 @@
   logic [5:0]           flip_a;
   logic [5:0]           flip_b;
 
+  // The flip that the next inject_now takes
+  assign flip_double_next = double_q;
+  assign flip_a_next      = bit_a_q;
+  assign flip_b_next      = bit_b_q;
+
   always_ff @(posedge clk) begin
     if (inject_now) begin
       flip_double <= double_q;
