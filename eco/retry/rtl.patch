diff -ru a/rtl/wdir_pkg.sv b/rtl/wdir_pkg.sv
--- a/rtl/wdir_pkg.sv
+++ b/rtl/wdir_pkg.sv
@@ -123,6 +123,8 @@
   localparam logic [7:0] REG_CORRECTED   = 8'h10;
   localparam logic [7:0] REG_UNCORRECTED = 8'h20;
   localparam logic [7:0] REG_INJECT      = 8'h30;
+  localparam logic [7:0] REG_RETRY_LOCAL  = 8'h34;
+  localparam logic [7:0] REG_RETRY_REMOTE = 8'h38;
 
   // Inject register fields
   localparam int INJ_ARMED      = 0;
diff -ru a/rtl/wdir_regs.sv b/rtl/wdir_regs.sv
--- a/rtl/wdir_regs.sv
+++ b/rtl/wdir_regs.sv
@@ -30,23 +30,30 @@
   output logic [5:0]  inject_bit_a,
   output logic [5:0]  inject_bit_b,
 
+  // Response ports
+  input  logic        retry_local,
+  input  logic        retry_remote,
+
   // Top
   output logic [7:0]  age_limit,
   output logic        banks_ready
 );
 
-  localparam logic [31:0] IDENTITY = {8'h57, 8'h44, 8'(BANK_WAYS), 8'h01};
+  localparam logic [31:0] IDENTITY = {8'h57, 8'h44, 8'(BANK_WAYS), 8'h02};
 
   logic [3:0]            busy;
   logic [3:0]            lost;
   logic [3:0]            corrected_pulse;
   logic [3:0]            uncorrected_pulse;
   logic [3:0]            flipped;
+  logic [1:0]            retry_pulse;
 
   logic [3:0][15:0]      corrected;
   logic [3:0][15:0]      uncorrected;
   logic [3:0]            corrected_full;
   logic [3:0]            uncorrected_full;
+  logic [1:0][15:0]      retries;
+  logic [1:0]            retries_full;
   logic                  armed;
   logic [1:0]            inject_bank;
 
@@ -61,6 +68,8 @@
   logic                  is_corrected;
   logic                  is_uncorrected;
   logic                  is_inject;
+  logic                  is_retry_local;
+  logic                  is_retry_remote;
   logic                  readable;
   logic                  writable;
   logic [31:0]           read_value;
@@ -78,6 +87,7 @@
       corrected_pulse   <= '0;
       uncorrected_pulse <= '0;
       flipped           <= '0;
+      retry_pulse       <= '0;
       banks_ready       <= 1'b0;
     end else begin
       busy              <= init_busy;
@@ -85,6 +95,7 @@
       corrected_pulse   <= err_corrected;
       uncorrected_pulse <= err_uncorrected;
       flipped           <= inject_done;
+      retry_pulse       <= {retry_remote, retry_local};
       if (busy == '0)
         banks_ready <= 1'b1;
     end
@@ -131,10 +142,14 @@
   assign is_reinit      = access_address == REG_REINIT;
   assign is_corrected   = (access_address[7:4] == REG_CORRECTED[7:4]) & (access_address[1:0] == 2'b00);
   assign is_uncorrected = (access_address[7:4] == REG_UNCORRECTED[7:4]) & (access_address[1:0] == 2'b00);
-  assign is_inject      = access_address == REG_INJECT;
-
-  assign readable = is_identity | is_age_limit | is_status | is_reinit | is_corrected | is_uncorrected | is_inject;
-  assign writable = is_age_limit | is_reinit | is_corrected | is_uncorrected | is_inject;
+  assign is_inject       = access_address == REG_INJECT;
+  assign is_retry_local  = access_address == REG_RETRY_LOCAL;
+  assign is_retry_remote = access_address == REG_RETRY_REMOTE;
+
+  assign readable = is_identity | is_age_limit | is_status | is_reinit | is_corrected | is_uncorrected | is_inject |
+                    is_retry_local | is_retry_remote;
+  assign writable = is_age_limit | is_reinit | is_corrected | is_uncorrected | is_inject |
+                    is_retry_local | is_retry_remote;
 
   always_comb begin
     read_value = '0;
@@ -148,6 +163,10 @@
       read_value[15:0] = corrected[counter_bank];
     if (is_uncorrected)
       read_value[15:0] = uncorrected[counter_bank];
+    if (is_retry_local)
+      read_value[15:0] = retries[0];
+    if (is_retry_remote)
+      read_value[15:0] = retries[1];
     if (is_inject) begin
       read_value[INJ_ARMED]                 = armed;
       read_value[INJ_STICKY]                = inject_sticky;
@@ -205,6 +224,30 @@
       end
   end
 
+  // ------------------------------------------------------------------
+  // Retry counters
+  // ------------------------------------------------------------------
+
+  // Local side 0 and remote side 1, counted one cycle after the
+  // handover and written with the same precedence as the error counters
+  for (genvar side = 0; side < 2; side++) begin : g_retries
+    logic selected;
+
+    assign selected = side ? is_retry_remote : is_retry_local;
+
+    always_ff @(posedge clk)
+      if (!rst_n) begin
+        retries[side]      <= '0;
+        retries_full[side] <= 1'b0;
+      end else if (write && selected) begin
+        retries[side]      <= access_wdata[15:0];
+        retries_full[side] <= access_wdata[15:0] == '1;
+      end else if (retry_pulse[side] && !retries_full[side]) begin
+        retries[side]      <= retries[side] + 1'b1;
+        retries_full[side] <= retries[side] == 16'hFFFE;
+      end
+  end
+
   // ------------------------------------------------------------------
   // Error injection
   // ------------------------------------------------------------------
diff -ru a/rtl/wdir_slice.sv b/rtl/wdir_slice.sv
--- a/rtl/wdir_slice.sv
+++ b/rtl/wdir_slice.sv
@@ -125,6 +125,8 @@
   logic                        access_ack;
   logic [31:0]                 access_rdata;
   logic                        access_bad_address;
+  logic                        retry_local;
+  logic                        retry_remote;
 
   // ------------------------------------------------------------------
   // Resets
@@ -440,6 +442,10 @@
     .access_bad_address (access_bad_address)
   );
 
+  // Responses with outcome RETRY handed over on each port
+  assign retry_local  = lrsp_valid & lrsp_ready & (lrsp_data[RSP_OUT_LSB +: 3] == OUT_RETRY);
+  assign retry_remote = rrsp_valid & rrsp_ready & (rrsp_data[RSP_OUT_LSB +: 3] == OUT_RETRY);
+
   wdir_regs u_regs (
     .clk                (clk),
     .rst_n              (core_rst_n),
@@ -455,6 +461,8 @@
     .err_corrected      (err_corrected),
     .err_uncorrected    (err_uncorrected),
     .inject_done        (inject_done),
+    .retry_local        (retry_local),
+    .retry_remote       (retry_remote),
     .reinit             (reinit),
     .inject_armed       (inject_armed),
     .inject_sticky      (inject_sticky),
