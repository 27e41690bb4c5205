--- a/rtl/gc_adapter.sv
+++ b/rtl/gc_adapter.sv
@@ -17,6 +17,7 @@
   input  logic [9:0]  level,
   input  logic        corr_placing,
   output logic        busy,
+  output logic        in_start,         // waits in ST_START for a placement to end
   output logic [15:0] update_count,
   output logic        clamped,          // the last update clamped a cluster tap
   output logic        load_valid,
@@ -485,7 +486,9 @@
   // CONTROL
   // The correlator starts placing only while busy is low, and busy rises one
   // cycle after the decision to start. A placement that began in that same
-  // cycle is therefore seen in ST_START, which waits for it to end.
+  // cycle is therefore seen in ST_START, which waits for it to end. The
+  // correlator takes the taps while we wait there, since ST_START touches
+  // neither the taps nor their memory.
   logic init_done;
   logic level_done;
   logic sign_done;
@@ -496,6 +499,7 @@
   assign level_done = use_count == SIGN_LEN;
   assign sign_done = use_count == SIGN_LEN && cap_out_free;
   assign stream_done = use_count == STREAM_LEN && !acc_valid;
+  assign in_start = state == ST_START;
   assign load_begin = state_next == ST_LOAD_READ
                       && (state == ST_START || state == ST_TAP_WRITE || state == ST_INIT);
 
--- a/rtl/gc_correlator.sv
+++ b/rtl/gc_correlator.sv
@@ -11,6 +11,7 @@
   input  logic        seq_done,
   input  logic        seq_buffer,
   input  logic        adapter_busy,
+  input  logic        adapter_in_start,
   output logic        busy,
   output logic        placing,
   output logic [15:0] seq_count,
@@ -103,7 +104,7 @@
   assign start = (state == IDLE) & seq_done & corr_en & ref_valid;
   assign correlating = state == CORRELATE;
   assign busy = state != IDLE;
-  assign acquired = (state == ACQUIRE) & settled & ~adapter_busy;
+  assign acquired = (state == ACQUIRE) & settled & (~adapter_busy | adapter_in_start);
   assign delay_read_start = ((state == CORRELATE_FLUSH) & search_idle) | acquired;
   assign select_start = (state == SCAN_FLUSH) & scan_flushed;
 
@@ -684,6 +685,8 @@
   // PLACEMENT HANDSHAKE
   // placing rises before adapter_busy is looked at, and a start that the
   // adapter made in the same cycle shows on adapter_busy one cycle later.
+  // An adapter that waits in ST_START is taken as idle, or each side would
+  // wait for the other: the placement goes first and the update follows.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       placing <= 1'b0;
--- a/rtl/gc_pkg.sv
+++ b/rtl/gc_pkg.sv
@@ -58,7 +58,7 @@
   localparam logic [7:0] REG_LEVEL = 8'h0F;
   localparam logic [7:0] REG_DELAY0 = 8'h10;        // 0x10 to 0x14, one per cluster
 
-  localparam logic [31:0] CHIP_ID = 32'h4C47_0002;
+  localparam logic [31:0] CHIP_ID = 32'h4C47_0003;
 
   // REGISTER RESET VALUES
   localparam logic [9:0] SYNC_LEVEL_RESET = 10'd128;
--- a/rtl/lilac_gc_core.sv
+++ b/rtl/lilac_gc_core.sv
@@ -57,6 +57,7 @@
   logic [31:0] ghost_min;
   logic        locked;
   logic        adapter_busy;
+  logic        adapter_in_start;
   logic        corr_busy;
   logic        corr_placing;
   logic        bist_busy;
@@ -286,6 +287,7 @@
     .level          (level),
     .corr_placing   (corr_placing),
     .busy           (adapter_busy),
+    .in_start       (adapter_in_start),
     .update_count   (update_count),
     .clamped        (clamped),
     .load_valid     (load_valid),
@@ -326,6 +328,7 @@
     .seq_done       (seq_done),
     .seq_buffer     (seq_buffer),
     .adapter_busy   (adapter_busy),
+    .adapter_in_start (adapter_in_start),
     .busy           (corr_busy),
     .placing        (corr_placing),
     .seq_count      (seq_count),
