--- a/rtl/gc_pkg.sv
+++ b/rtl/gc_pkg.sv
@@ -58,7 +58,7 @@
   localparam logic [7:0] REG_LEVEL = 8'h0F;
   localparam logic [7:0] REG_DELAY0 = 8'h10;        // 0x10 to 0x14, one per cluster
 
-  localparam logic [31:0] CHIP_ID = 32'h4C47_0001;
+  localparam logic [31:0] CHIP_ID = 32'h4C47_0002;
 
   // REGISTER RESET VALUES
   localparam logic [9:0] SYNC_LEVEL_RESET = 10'd128;
--- a/rtl/gc_adapter_tap.sv
+++ b/rtl/gc_adapter_tap.sv
@@ -11,7 +11,8 @@
   input  logic        load,             // tap word on load_data this cycle
   input  logic [23:0] load_data,
   output logic        ready,            // result is valid this cycle
-  output logic [23:0] result            // also the write data of every taps write
+  output logic [23:0] result,           // also the write data of every taps write
+  output logic        clamping          // this cluster tap is being clamped
 );
 
   typedef enum logic [3:0] {
@@ -155,5 +156,6 @@
 
   assign ready = tap_state == TAP_DONE;
   assign result = tap;
+  assign clamping = tap_state == TAP_APPLY_LOW && (above || below);
 
 endmodule
--- a/rtl/gc_adapter.sv
+++ b/rtl/gc_adapter.sv
@@ -18,6 +18,7 @@
   input  logic        corr_placing,
   output logic        busy,
   output logic [15:0] update_count,
+  output logic        clamped,          // the last update clamped a cluster tap
   output logic        load_valid,
   output logic [7:0]  load_addr,
   output logic [OFFSET_BITS-1:0] load_data,
@@ -448,6 +449,7 @@
   logic [23:0] init_data;
   logic        tap_ready;
   logic [23:0] tap_result;
+  logic        tap_clamping;
 
   gc_adapter_tap u_tap (
     .clk        (gclk),
@@ -461,11 +463,25 @@
     .load       (init_load || (state == ST_TAP_WAIT && taps_back[1])),
     .load_data  (init_load ? init_data : taps_rdata[23:0]),
     .ready      (tap_ready),
-    .result     (tap_result)
+    .result     (tap_result),
+    .clamping   (tap_clamping)
   );
 
   assign taps_wdata = {{8{tap_result[23]}}, tap_result};
 
+  // CLAMP FLAG
+  // The flag runs on clk, not gclk, because the spare flops that can hold it
+  // in the metal-only change hang on leaves of the ungated tree.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamped <= 1'b0;
+    end else if (state == ST_LEVEL) begin
+      clamped <= 1'b0;
+    end else if (tap_clamping) begin
+      clamped <= 1'b1;
+    end
+  end
+
   // CONTROL
   // The correlator starts placing only while busy is low, and busy rises one
   // cycle after the decision to start. A placement that began in that same
--- a/rtl/lilac_gc_core.sv
+++ b/rtl/lilac_gc_core.sv
@@ -64,6 +64,7 @@
   logic [2:0]  seq_pos;
   logic [15:0] field_count;
   logic [15:0] update_count;
+  logic        clamped;
   logic [15:0] seq_count;
   logic [9:0]  main_lag;
   logic [9:0]  level;
@@ -286,6 +287,7 @@
     .corr_placing   (corr_placing),
     .busy           (adapter_busy),
     .update_count   (update_count),
+    .clamped        (clamped),
     .load_valid     (load_valid),
     .load_addr      (load_addr),
     .load_data      (load_data),
@@ -408,6 +410,7 @@
     .bist_fail_map     (bist_fail_map),
     .field_count       (field_count),
     .update_count      (update_count),
+    .clamped           (clamped),
     .seq_count         (seq_count),
     .main_lag          (main_lag),
     .level             (level),
--- a/rtl/gc_regs.sv
+++ b/rtl/gc_regs.sv
@@ -34,6 +34,7 @@
   input  logic [7:0]  bist_fail_map,
   input  logic [15:0] field_count,
   input  logic [15:0] update_count,
+  input  logic        clamped,
   input  logic [15:0] seq_count,
   input  logic [9:0]  main_lag,
   input  logic [9:0]  level,
@@ -169,6 +170,7 @@
         register_rdata[3] = bist_busy;
         register_rdata[4] = bist_done;
         register_rdata[5] = |bist_fail_map;
+        register_rdata[6] = clamped;
         register_rdata[10:8] = seq_pos;
         register_rdata[23:16] = bist_fail_map;
       end
