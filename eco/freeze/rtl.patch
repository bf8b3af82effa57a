diff -ru a/rtl/wdir_pkg.sv b/rtl/wdir_pkg.sv
--- a/rtl/wdir_pkg.sv
+++ b/rtl/wdir_pkg.sv
@@ -126,6 +126,9 @@
   localparam logic [7:0] REG_RETRY_LOCAL  = 8'h34;
   localparam logic [7:0] REG_RETRY_REMOTE = 8'h38;
 
+  // Retry register fields
+  localparam int RETRY_FREEZE = 31;
+
   // Inject register fields
   localparam int INJ_ARMED      = 0;
   localparam int INJ_STICKY     = 1;
diff -ru a/rtl/wdir_regs.sv b/rtl/wdir_regs.sv
--- a/rtl/wdir_regs.sv
+++ b/rtl/wdir_regs.sv
@@ -39,7 +39,7 @@
   output logic        banks_ready
 );
 
-  localparam logic [31:0] IDENTITY = {8'h57, 8'h44, 8'(BANK_WAYS), 8'h02};
+  localparam logic [31:0] IDENTITY = {8'h57, 8'h44, 8'(BANK_WAYS), 8'h03};
 
   logic [3:0]            busy;
   logic [3:0]            lost;
@@ -54,6 +54,7 @@
   logic [3:0]            uncorrected_full;
   logic [1:0][15:0]      retries;
   logic [1:0]            retries_full;
+  logic                  freeze;
   logic                  armed;
   logic [1:0]            inject_bank;
 
@@ -163,8 +164,10 @@
       read_value[15:0] = corrected[counter_bank];
     if (is_uncorrected)
       read_value[15:0] = uncorrected[counter_bank];
-    if (is_retry_local)
-      read_value[15:0] = retries[0];
+    if (is_retry_local) begin
+      read_value[15:0]         = retries[0];
+      read_value[RETRY_FREEZE] = freeze;
+    end
     if (is_retry_remote)
       read_value[15:0] = retries[1];
     if (is_inject) begin
@@ -228,6 +231,13 @@
   // Retry counters
   // ------------------------------------------------------------------
 
+  // Freeze stops both counters. Only the core reset clears it.
+  always_ff @(posedge clk)
+    if (!rst_n)
+      freeze <= 1'b0;
+    else if (write && is_retry_local)
+      freeze <= access_wdata[RETRY_FREEZE];
+
   // Local side 0 and remote side 1, counted one cycle after the
   // handover and written with the same precedence as the error counters
   for (genvar side = 0; side < 2; side++) begin : g_retries
@@ -242,7 +252,7 @@
       end else if (write && selected) begin
         retries[side]      <= access_wdata[15:0];
         retries_full[side] <= access_wdata[15:0] == '1;
-      end else if (retry_pulse[side] && !retries_full[side]) begin
+      end else if (retry_pulse[side] && !retries_full[side] && !freeze) begin
         retries[side]      <= retries[side] + 1'b1;
         retries_full[side] <= retries[side] == 16'hFFFE;
       end
