--- a/rtl/crx_arbiter.sv
+++ b/rtl/crx_arbiter.sv
@@ -27,6 +27,7 @@
   input  logic             capture_enable,
   input  logic [2:0]       merge_window,
   input  logic [15:0]      replay_length,
+  input  logic [47:0]      bin_mask,
 
   input  logic [3:0]       slot_busy,
   input  logic [3:0]       slot_release,
@@ -45,7 +46,8 @@
   output logic [2:0]       merge_inc,
   output logic [2:0]       drop_full_inc,
   output logic [2:0]       drop_old_inc,
-  output logic [2:0]       replay_inc
+  output logic [2:0]       replay_inc,
+  output logic [2:0]       mask_inc
 );
 
   localparam int ENTRIES = 8;
@@ -120,6 +122,14 @@
   assign lane_tick = {1'b0, frame_written};
   assign lane_stopped = {1'b1, lane_off};
 
+  // bin mask at the input, where bins 48 to 63 never occur
+  logic [63:0] mask_vector;
+  logic        masked [2];
+
+  assign mask_vector = {16'h0000, bin_mask};
+  assign masked[0] = mask_vector[det0_bin];
+  assign masked[1] = mask_vector[det1_bin];
+
   // detection inputs, registered, then aged against the ring's write index; a detection of a
   // lane that stops on its way is marked dead and is discarded at the head
   logic       in_valid [2];
@@ -138,8 +148,8 @@
         aged_detection[p] <= '0;
       end
     end else begin
-      in_valid[0] <= det0_valid;
-      in_valid[1] <= det1_valid;
+      in_valid[0] <= det0_valid && !masked[0];
+      in_valid[1] <= det1_valid && !masked[1];
       in_dead[0] <= lane_stopped[det0_bin[5:4]];
       in_dead[1] <= lane_stopped[det1_bin[5:4]];
       in_detection[0] <= '{bin: det0_bin, score: det0_score, edge_channel: det0_edge, start: det0_start,
@@ -593,12 +603,14 @@
       drop_full_inc <= 3'd0;
       drop_old_inc <= 3'd0;
       replay_inc <= 3'd0;
+      mask_inc <= 3'd0;
     end else begin
       detect_inc <= 3'(create);
       merge_inc <= 3'(merge || discard);
       drop_full_inc <= 3'(queue_drops) + 3'(handle && !merge && !(|match_other) && no_free);
       drop_old_inc <= 3'(|drop) + 3'(removed);
       replay_inc <= 3'(granting);
+      mask_inc <= 3'(det0_valid && masked[0]) + 3'(det1_valid && masked[1]);
     end
   end
 
--- a/rtl/crx_core.sv
+++ b/rtl/crx_core.sv
@@ -90,6 +90,7 @@
   logic [4:0]  sync_threshold;
   logic [2:0]  merge_window;
   logic [15:0] replay_length;
+  logic [47:0] bin_mask;
   logic        capture_on;
   logic        draining;
   logic [2:0]  lane_alive;
@@ -99,6 +100,7 @@
   logic [2:0]  drop_old_inc;
   logic [2:0]  replay_inc;
   logic [2:0]  abort_inc;
+  logic [2:0]  mask_inc;
 
   crx_regs u_regs (
     .clk(core_clk),
@@ -117,6 +119,7 @@
     .sync_threshold(sync_threshold),
     .merge_window(merge_window),
     .replay_length(replay_length),
+    .bin_mask(bin_mask),
     .capture_active(capture_on),
     .draining(draining),
     .lane_alive(lane_alive),
@@ -126,7 +129,8 @@
     .drop_full_inc(drop_full_inc),
     .drop_old_inc(drop_old_inc),
     .replay_inc(replay_inc),
-    .abort_inc(abort_inc)
+    .abort_inc(abort_inc),
+    .mask_inc(mask_inc)
   );
 
   // capture enable, drain and datapath restart
@@ -355,6 +359,7 @@
     .capture_enable(capture_on),
     .merge_window(merge_window),
     .replay_length(replay_length),
+    .bin_mask(bin_mask),
     .written_index0(written_index0),
     .written_index1(written_index1),
     .written_index2(written_index2),
@@ -374,6 +379,7 @@
     .drop_old_inc(drop_old_inc),
     .replay_inc(replay_inc),
     .abort_inc(abort_inc),
+    .mask_inc(mask_inc),
     .drain_idle(drain_idle)
   );
 
--- a/rtl/crx_pkg.sv
+++ b/rtl/crx_pkg.sv
@@ -16,7 +16,7 @@
 
   // host port words
   localparam logic [15:0] CRX_IDLE_WORD = 16'hFFFF;
-  localparam logic [15:0] CRX_ID = 16'hC0A1;
+  localparam logic [15:0] CRX_ID = 16'hC0A2;
 
   // register addresses
   localparam logic [6:0] CRX_REG_ID = 7'h00;
@@ -35,6 +35,10 @@
   localparam logic [6:0] CRX_REG_DROP_OLD_COUNT = 7'h0D;
   localparam logic [6:0] CRX_REG_REPLAY_COUNT = 7'h0E;
   localparam logic [6:0] CRX_REG_ABORT_COUNT = 7'h0F;
+  localparam logic [6:0] CRX_REG_BIN_MASK_0 = 7'h10;
+  localparam logic [6:0] CRX_REG_BIN_MASK_1 = 7'h11;
+  localparam logic [6:0] CRX_REG_BIN_MASK_2 = 7'h12;
+  localparam logic [6:0] CRX_REG_MASK_COUNT = 7'h13;
 
   // reset values
   localparam logic [4:0] CRX_SYNC_LENGTH_RESET = 5'd24;
--- a/rtl/crx_playback.sv
+++ b/rtl/crx_playback.sv
@@ -20,6 +20,7 @@
   input  logic        capture_enable,
   input  logic [2:0]  merge_window,
   input  logic [15:0] replay_length,
+  input  logic [47:0] bin_mask,
 
   input  logic [6:0]  written_index0,
   input  logic [6:0]  written_index1,
@@ -43,6 +44,7 @@
   output logic [2:0]  drop_old_inc,
   output logic [2:0]  replay_inc,
   output logic [2:0]  abort_inc,
+  output logic [2:0]  mask_inc,
   output logic        drain_idle
 );
 
@@ -97,6 +99,7 @@
     .capture_enable     (capture_enable),
     .merge_window       (merge_window),
     .replay_length      (replay_length),
+    .bin_mask           (bin_mask),
     .slot_busy          (slot_busy),
     .slot_release       (slot_release),
     .slot_release_index (slot_release_index),
@@ -113,7 +116,8 @@
     .merge_inc          (merge_inc),
     .drop_full_inc      (drop_full_inc),
     .drop_old_inc       (drop_old_inc),
-    .replay_inc         (replay_inc)
+    .replay_inc         (replay_inc),
+    .mask_inc           (mask_inc)
   );
 
   crx_replay u_replay0 (
--- a/rtl/crx_regs.sv
+++ b/rtl/crx_regs.sv
@@ -19,6 +19,7 @@
   output logic [4:0]  sync_threshold,
   output logic [2:0]  merge_window,
   output logic [15:0] replay_length,
+  output logic [47:0] bin_mask,
 
   input  logic        capture_active,
   input  logic        draining,
@@ -30,7 +31,8 @@
   input  logic [2:0]  drop_full_inc,
   input  logic [2:0]  drop_old_inc,
   input  logic [2:0]  replay_inc,
-  input  logic [2:0]  abort_inc
+  input  logic [2:0]  abort_inc,
+  input  logic [2:0]  mask_inc
 );
 
   localparam int COUNTERS = 6;
@@ -68,6 +70,7 @@
   logic [4:0]  threshold_q;
   logic [2:0]  window_q;
   logic [15:0] replay_q;
+  logic [47:0] mask_q;
 
   logic [4:0]  length_clamped;
   logic [2:0]  window_clamped;
@@ -94,6 +97,7 @@
       threshold_q <= CRX_SYNC_THRESHOLD_RESET;
       window_q <= CRX_MERGE_WINDOW_RESET;
       replay_q <= CRX_REPLAY_LENGTH_RESET;
+      mask_q <= '0;
     end else if (write_strobe) begin
       case (addr_q)
         CRX_REG_CONTROL:         control_q <= wdata_q[4:0];
@@ -103,6 +107,9 @@
         CRX_REG_SYNC_THRESHOLD:  threshold_q <= wdata_q[4:0];
         CRX_REG_MERGE_WINDOW:    window_q <= window_clamped;
         CRX_REG_REPLAY_LENGTH:   replay_q <= replay_clamped;
+        CRX_REG_BIN_MASK_0:      mask_q[15:0] <= wdata_q;
+        CRX_REG_BIN_MASK_1:      mask_q[31:16] <= wdata_q;
+        CRX_REG_BIN_MASK_2:      mask_q[47:32] <= wdata_q;
         default: ;
       endcase
     end
@@ -116,6 +123,7 @@
   assign sync_threshold = threshold_q;
   assign merge_window = window_q;
   assign replay_length = replay_q;
+  assign bin_mask = mask_q;
 
   // sticky overflow, set wins over clear
   logic [2:0] overflow_q;
@@ -168,6 +176,24 @@
     end
   end
 
+  // masked detections, kept apart because 0x13 does not follow the six above
+  logic [15:0] mask_count_q;
+  logic [16:0] mask_count_sum;
+
+  assign mask_count_sum = {1'b0, mask_count_q} + 17'(mask_inc);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mask_count_q <= '0;
+    end else if (write_strobe && addr_q == CRX_REG_MASK_COUNT) begin
+      mask_count_q <= wdata_q;
+    end else if (mask_count_sum[16]) begin
+      mask_count_q <= 16'hFFFF;
+    end else begin
+      mask_count_q <= mask_count_sum[15:0];
+    end
+  end
+
   // read data and acknowledge
   logic [15:0] read_value;
 
@@ -188,6 +214,10 @@
       CRX_REG_DROP_OLD_COUNT:  read_value = counter_q[3];
       CRX_REG_REPLAY_COUNT:    read_value = counter_q[4];
       CRX_REG_ABORT_COUNT:     read_value = counter_q[5];
+      CRX_REG_BIN_MASK_0:      read_value = mask_q[15:0];
+      CRX_REG_BIN_MASK_1:      read_value = mask_q[31:16];
+      CRX_REG_BIN_MASK_2:      read_value = mask_q[47:32];
+      CRX_REG_MASK_COUNT:      read_value = mask_count_q;
       default:                 read_value = 16'h0000;
     endcase
   end
