diff -ru a/rtl/dcp_apb_regs.sv b/rtl/dcp_apb_regs.sv
--- a/rtl/dcp_apb_regs.sv
+++ b/rtl/dcp_apb_regs.sv
@@ -25,6 +25,8 @@
   input  logic         core_quiet,
   input  logic         core_busy,
   input  logic [3:0]   overrun,
+  input  logic         clamped,
+  input  logic [1:0]   clamped_entry,
 
   // Active configuration
   output logic [255:0] cfg_window,
@@ -68,6 +70,7 @@
   logic        status_req_sync;
   logic        status_ack_reg;
   logic [3:0]  status_overrun_reg;
+  logic [3:0]  status_saturated_reg;
   logic        status_busy_reg;
 
   // --------------------------------------------------------------------------
@@ -101,6 +104,7 @@
   logic [31:0] status_word;
   logic        status_busy;
   logic [3:0]  status_overrun;
+  logic [3:0]  status_saturated;
 
   always_comb begin
     for (int e = 0; e < ENTRIES; e++) begin
@@ -112,9 +116,10 @@
 
   // The status flags clear on the pclk edge after CORE_UP falls, while CORE_UP
   // falls at once, so they are gated with it to keep a read consistent.
-  assign status_busy    = status_busy_reg & core_up;
-  assign status_overrun = status_overrun_reg & {4{core_up}};
-  assign status_word    = {24'd0, status_overrun, 1'b0, status_busy, core_up, commit_pending};
+  assign status_busy      = status_busy_reg & core_up;
+  assign status_overrun   = status_overrun_reg & {4{core_up}};
+  assign status_saturated = status_saturated_reg & {4{core_up}};
+  assign status_word      = {20'd0, status_saturated, status_overrun, 1'b0, status_busy, core_up, commit_pending};
 
   always_comb begin
     read_data = '0;
@@ -257,7 +262,7 @@
   // Status capture
   // --------------------------------------------------------------------------
 
-  logic [4:0] status_hold_reg;
+  logic [8:0] status_hold_reg;
 
   logic status_capture;
 
@@ -287,6 +292,14 @@
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (!core_up) begin
+      status_saturated_reg <= '0;
+    end else if (status_capture) begin
+      status_saturated_reg <= status_hold_reg[8:5];
+    end
+  end
+
   // ==========================================================================
   // Clock domain crossings
   // ==========================================================================
@@ -555,14 +568,28 @@
   // Status source
   // --------------------------------------------------------------------------
 
-  logic status_load;
+  logic [3:0] saturated_reg;
+  logic       status_load;
+
+  // Saturation flags, cleared as the overrun bits are
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      if (!rst_n) begin
+        saturated_reg[e] <= 1'b0;
+      end else if (apply_reg && (clear_overrun_reg || entry_changed_reg[e])) begin
+        saturated_reg[e] <= 1'b0;
+      end else if (clamped && clamped_entry == 2'(e)) begin
+        saturated_reg[e] <= 1'b1;
+      end
+    end
+  end
 
   assign status_load = ~status_req_reg & ~status_ack_sync;
 
   // The sample is held from the rising request until the acknowledge is seen
   always_ff @(posedge clk) begin
     if (status_load) begin
-      status_hold_reg <= {overrun, core_busy};
+      status_hold_reg <= {saturated_reg, overrun, core_busy};
     end
   end
 
diff -ru a/rtl/dcp_predictor.sv b/rtl/dcp_predictor.sv
--- a/rtl/dcp_predictor.sv
+++ b/rtl/dcp_predictor.sv
@@ -39,6 +39,9 @@
   output logic        bin_done_last,
   output logic [1:0]  bin_done_entry,
 
+  output logic        clamped,
+  output logic [1:0]  clamped_entry,
+
   output logic        active
 );
 
@@ -481,6 +484,7 @@
   // --------------------------------------------------------------------------
   logic signed [27:0] scale_round;
   logic [15:0]        scale_clamp;
+  logic               scale_saturated;
 
   assign scale_round = 28'(((39'(scale_high) <<< 11) + 39'(scale_low) + 39'sd1024) >>> 11);
 
@@ -494,10 +498,13 @@
     end
   end
 
+  assign scale_saturated = (scale_round > 28'sd32767) | (scale_round < -28'sd32768);
+
   logic        out_valid;
   logic        out_q;
   logic [1:0]  out_horizon;
   logic [15:0] out_value;
+  logic        out_saturated;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -515,6 +522,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (scale_valid) begin
+      out_saturated <= scale_saturated;
+    end
+  end
+
+  // Saturation flag
+  assign clamped       = out_valid & out_saturated;
+  assign clamped_entry = bin_entry;
+
   // --------------------------------------------------------------------------
   // Beat assembly
   // --------------------------------------------------------------------------
diff -ru a/rtl/skipper_dcp.sv b/rtl/skipper_dcp.sv
--- a/rtl/skipper_dcp.sv
+++ b/rtl/skipper_dcp.sv
@@ -161,6 +161,8 @@
   logic         core_quiet;
   logic         core_busy;
   logic [3:0]   overrun;
+  logic         clamped;
+  logic [1:0]   clamped_entry;
 
   dcp_apb_regs u_apb (
     .pclk          (pclk),
@@ -180,6 +182,8 @@
     .core_quiet    (core_quiet),
     .core_busy     (core_busy),
     .overrun       (overrun),
+    .clamped       (clamped),
+    .clamped_entry (clamped_entry),
     .cfg_window    (cfg_window),
     .cfg_gain      (cfg_gain),
     .cfg_horizons  (cfg_horizons),
@@ -505,6 +509,8 @@
     .bin_done       (bin_done),
     .bin_done_last  (bin_done_last),
     .bin_done_entry (bin_done_entry),
+    .clamped        (clamped),
+    .clamped_entry  (clamped_entry),
     .active         (predictor_active)
   );
 
