diff -ruN a/tb/crx_tb.sv b/tb/crx_tb.sv
--- a/tb/crx_tb.sv
+++ b/tb/crx_tb.sv
@@ -19,8 +19,15 @@
   localparam logic [6:0] REG_DROP_OLD_COUNT = 7'h0D;
   localparam logic [6:0] REG_REPLAY_COUNT = 7'h0E;
   localparam logic [6:0] REG_ABORT_COUNT = 7'h0F;
+  localparam logic [6:0] REG_BIN_MASK_0 = 7'h10;
+  localparam logic [6:0] REG_BIN_MASK_1 = 7'h11;
+  localparam logic [6:0] REG_BIN_MASK_2 = 7'h12;
+  localparam logic [6:0] REG_MASK_COUNT = 7'h13;
 
-  localparam logic [15:0] CHIP_ID = 16'hC0A1;
+  // loops over the map reach one address past it
+  localparam int REG_LAST = 20;
+
+  localparam logic [15:0] CHIP_ID = 16'hC0A2;
   localparam logic [15:0] IDLE_WORD = 16'hFFFF;
 
   // case files
@@ -31,6 +38,7 @@
   localparam int BINS_MAX = 16 * 16 * 400;
   localparam int FLAG_EDGE = 1;
   localparam int FLAG_DROP = 2;
+  localparam int FLAG_AGED = 4;
   localparam int FLAG_ANY = 8;
   localparam int FLAG_CENTRE = 16;
 
@@ -223,6 +231,15 @@
   int case_threshold;
   int case_taps = 4;
   int model_detections [3][16];
+  int model_masked [3][16];
+  logic [47:0] case_mask_first;
+  logic [47:0] case_mask_second;
+  int case_mask_write;
+  int aged_packets;
+
+  // bins that no replay may come from, because every detection of them that could still be
+  // replayed was masked
+  logic [47:0] mask_held = '0;
 
   function automatic logic [15:0] bin_word(input int lane, input int phase, input int frame, input int k);
     int address;
@@ -291,6 +308,24 @@
         model_detections[lane][phase] = info[INFO_HEADER + INFO_PACKET * packets + 16 * lane + phase];
       end
     end
+
+    // mask cases carry their masks, the mask write and the masked detections; other cases read 0
+    begin
+      int base;
+      base = INFO_HEADER + INFO_PACKET * packets + 48;
+      case_mask_first = {info[base + 2][15:0], info[base + 1][15:0], info[base][15:0]};
+      case_mask_second = {info[base + 5][15:0], info[base + 4][15:0], info[base + 3][15:0]};
+      case_mask_write = info[base + 6];
+      for (int lane = 0; lane < 3; lane++) begin
+        for (int phase = 0; phase < 16; phase++) begin
+          model_masked[lane][phase] = info[base + 7 + 16 * lane + phase];
+        end
+      end
+    end
+    aged_packets = 0;
+    for (int p = 0; p < packets; p++) begin
+      if ((pkt_flags[p] & FLAG_AGED) != 0) aged_packets++;
+    end
     u_adc0.load({prefix, "_lane0_adc.hex"}, case_samples);
     u_adc1.load({prefix, "_lane1_adc.hex"}, case_samples);
     u_adc2.load({prefix, "_lane2_adc.hex"}, case_samples);
@@ -361,13 +396,18 @@
         if (data > 4) value = 4;
       end
       REG_REPLAY_LENGTH: value = data;
+      REG_BIN_MASK_0, REG_BIN_MASK_1, REG_BIN_MASK_2, REG_MASK_COUNT: value = data;
       default: begin
-        if (address > REG_ABORT_COUNT) value = 16'h0000;
+        if (address > REG_MASK_COUNT) value = 16'h0000;
       end
     endcase
     return value;
   endfunction
 
+  function automatic bit is_counter(input int address);
+    return address >= REG_DETECT_COUNT && address <= REG_ABORT_COUNT || address == REG_MASK_COUNT;
+  endfunction
+
   task automatic reg_write(input logic [6:0] address, input logic [15:0] data, input int extra = 0);
     logic [15:0] unused;
     u_spi.frame(1'b0, address, data, unused, 0, extra);
@@ -375,7 +415,7 @@
       fail($sformatf("spi_miso not 0 during a write of 0x%02h", address));
     end
     reg_model[address] = reg_written(address, data);
-    if (address >= REG_DETECT_COUNT && address <= REG_ABORT_COUNT) begin
+    if (is_counter(address)) begin
       reg_known[address] = 1'b1;
     end
     if (address == REG_REPLAY_LENGTH) begin
@@ -422,6 +462,12 @@
     reg_write(REG_REPLAY_LENGTH, 16'(replays));
   endtask
 
+  task automatic write_mask(input logic [47:0] mask);
+    reg_write(REG_BIN_MASK_0, mask[15:0]);
+    reg_write(REG_BIN_MASK_1, mask[31:16]);
+    reg_write(REG_BIN_MASK_2, mask[47:32]);
+  endtask
+
   task automatic control(input bit capture, input bit core_reset = 1'b0,
                          input logic [2:0] lane_reset = 3'b000);
     reg_write(REG_CONTROL, {11'h0, lane_reset, core_reset, capture});
@@ -445,6 +491,7 @@
     in_reset = 1'b0;
     reg_reset_model();
     slots_clear();
+    mask_held = '0;
     for (int lane = 0; lane < 3; lane++) begin
       align_valid[lane] = 1'b0;
     end
@@ -914,6 +961,9 @@
       replay_serial++;
       s_serial[slot] = replay_serial;
       s_packet[slot] = find_packet(bin, index);
+      if (mask_held[bin]) begin
+        fail($sformatf("replay of bin %0d (slot %0d, ring index %0d), which is masked", bin, slot, start));
+      end
       if (s_packet[slot] < 0) begin
         fail($sformatf("replay of bin %0d (slot %0d, ring index %0d) matches no packet", bin, slot, start));
       end else begin
@@ -1039,43 +1089,62 @@
     end
   endtask
 
-  // every detection the pipes raise counts once in DETECT, MERGE, DROP_FULL or DROP_OLD, and the
-  // model gives the detections of each lane for its alignment (or either of p and p + 8 while only
+  // the model's detections of the lanes for their alignments (or either of p and p + 8 while only
   // even bins have settled it)
+  task automatic model_span(input int counts [3][16], output int low, output int high);
+    int own;
+    int other;
+    low = 0;
+    high = 0;
+    for (int lane = 0; lane < 3; lane++) begin
+      own = counts[lane][align_phase[lane]];
+      other = counts[lane][(align_phase[lane] + 8) % 16];
+      low += align_odd[lane] || other > own ? own : other;
+      high += align_odd[lane] || other < own ? own : other;
+    end
+  endtask
+
+  // every detection the pipes raise counts once in DETECT, MERGE, DROP_FULL, DROP_OLD or MASK, and
+  // DROP_OLD also counts the waiting entries that age out
   task automatic check_detections();
     logic [15:0] data;
     int counted;
+    int masked;
     int low;
     int high;
-    int other;
     counted = 0;
     for (int n = 0; n < 4; n++) begin
       reg_read(7'(REG_DETECT_COUNT + n), data);
       counted += int'(data) - int'(reg_model[REG_DETECT_COUNT + n]);
     end
-    low = 0;
-    high = 0;
+    reg_read(REG_MASK_COUNT, data);
+    masked = int'(data) - int'(reg_model[REG_MASK_COUNT]);
+    counted += masked - aged_packets;
     for (int lane = 0; lane < 3; lane++) begin
       if (!align_valid[lane]) begin
         fail($sformatf("lane %0d has no alignment, so its detections cannot be counted", lane));
         return;
       end
-      other = model_detections[lane][(align_phase[lane] + 8) % 16];
-      low += align_odd[lane] || other > model_detections[lane][align_phase[lane]] ?
-             model_detections[lane][align_phase[lane]] : other;
-      high += align_odd[lane] || other < model_detections[lane][align_phase[lane]] ?
-              model_detections[lane][align_phase[lane]] : other;
     end
+    model_span(model_detections, low, high);
     if (counted < low || counted > high) begin
       fail($sformatf("the counters show %0d detections, the model %0d to %0d", counted, low, high));
     end
     note($sformatf("detections: counters %0d, model %0d to %0d", counted, low, high));
+    model_span(model_masked, low, high);
+    if (masked < low || masked > high) begin
+      fail($sformatf("MASK_COUNT shows %0d detections, the model %0d to %0d", masked, low, high));
+    end
+    if (high > 0) begin
+      note($sformatf("masked detections: MASK_COUNT %0d, model %0d to %0d", masked, low, high));
+    end
   endtask
 
   // later checks count from the counters' present values
   task automatic counters_baseline();
     logic [15:0] data;
-    for (int a = REG_DETECT_COUNT; a <= REG_ABORT_COUNT; a++) begin
+    for (int a = REG_DETECT_COUNT; a <= REG_MASK_COUNT; a++) begin
+      if (!is_counter(a)) continue;
       reg_read(7'(a), data);
       reg_model[a] = data;
     end
@@ -1095,12 +1164,13 @@
   endtask
 
   task automatic show_counters();
-    logic [15:0] values [6];
+    logic [15:0] values [7];
     for (int n = 0; n < 6; n++) begin
       reg_read(7'(REG_DETECT_COUNT + n), values[n]);
     end
-    $display("SUMMARY counters: detect %0d, merge %0d, drop_full %0d, drop_old %0d, replay %0d, abort %0d",
-             values[0], values[1], values[2], values[3], values[4], values[5]);
+    reg_read(REG_MASK_COUNT, values[6]);
+    $display("SUMMARY counters: detect %0d, merge %0d, drop_full %0d, drop_old %0d, replay %0d, abort %0d, mask %0d",
+             values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
   endtask
 
   task automatic finish_run();
@@ -1201,6 +1271,8 @@
     end
   endtask
 
+  // MASK_COUNT is cleared only where a mask is set, so that the runs without a mask keep their
+  // timing against the ADC clocks
   task automatic zero_counters();
     for (int a = REG_DETECT_COUNT; a <= REG_ABORT_COUNT; a++) begin
       reg_write(7'(a), 16'h0000);
@@ -1213,7 +1285,8 @@
   endtask
 
   // reset, registers and capture on, with only idle words on the port until then
-  task automatic bring_up(input string name, input int replays, input int window = 4);
+  task automatic bring_up(input string name, input int replays, input int window = 4,
+                          input logic [47:0] mask = '0);
     if (name != case_name) begin
       load_case(name);
     end
@@ -1224,6 +1297,8 @@
     xcheck_after(100.0);
     configure(case_pattern, case_length, case_threshold, window, replays);
     zero_counters();
+    mask_held = mask;
+    if (mask != '0) write_mask(mask);
     clear_run_counts();
     rx_idle_only = 1'b0;
     control(1'b1);
@@ -1265,7 +1340,7 @@
     int replays_before;
     logic [15:0] data;
     logic [15:0] values [4];
-    watchdog_ns = 900000.0;
+    watchdog_ns = 2500000.0;
     load_case("chan");
     chip_reset();
     rx_flush = 1'b0;
@@ -1273,7 +1348,7 @@
     xcheck_after(100.0);
 
     // reset values
-    for (int a = 0; a <= 16; a++) begin
+    for (int a = 0; a <= REG_LAST; a++) begin
       reg_check(7'(a), "after reset");
     end
     reg_expect(REG_STATUS, 16'h0000, 16'h00E3, "after reset");
@@ -1286,11 +1361,11 @@
     values[2] = 16'hFFFF;
     values[3] = 16'h0000;
     for (int v = 0; v < 4; v++) begin
-      for (int a = 0; a <= 16; a++) begin
+      for (int a = 0; a <= REG_LAST; a++) begin
         if (a == REG_CONTROL || a == REG_REPLAY_LENGTH && values[v] == 16'h0) continue;
         reg_write(7'(a), values[v]);
       end
-      for (int a = 0; a <= 16; a++) begin
+      for (int a = 0; a <= REG_LAST; a++) begin
         if (a == REG_STATUS) continue;
         reg_check(7'(a), $sformatf("after writing 0x%04h", values[v]));
       end
@@ -1330,7 +1405,7 @@
     reg_check(REG_PATTERN_LO, "after aborted writes");
     u_spi.frame(1'b1, REG_PATTERN_LO, 16'h0000, data, 12);
     reg_write(REG_MERGE_WINDOW, 16'd1);
-    for (int a = 0; a <= 16; a++) begin
+    for (int a = 0; a <= REG_LAST; a++) begin
       reg_check(7'(a), "after aborted frames");
     end
 
@@ -1348,10 +1423,13 @@
     reg_read(REG_ID, data);
     reg_write(REG_PATTERN_LO, 16'h2468);
     #(3000.0);
-    for (int a = 0; a <= 16; a++) begin
+    for (int a = 0; a <= REG_LAST; a++) begin
       reg_check(7'(a), "after back-to-back frames");
     end
 
+    mask_registers();
+    mask_silent();
+
     // counters under traffic
     expect_from_flags();
     configure(case_pattern, case_length, case_threshold, 4, 64);
@@ -1477,6 +1555,9 @@
     // of the next lane
     run_case("tune", 64);
     run_case("alias", 64);
+
+    // masks before capture and in mid-traffic
+    run_mask_case();
   endtask
 
   // idle: capture disabled, clocks and ADC data running
@@ -1991,8 +2072,8 @@
     // spi_cs_n cuts a frame, the next frame follows at once
     u_spi.frame(1'b0, REG_PATTERN_LO, 16'hDEAD, data, 20);
     reg_check(REG_PATTERN_LO, "after a frame cut by spi_cs_n");
-    for (int a = 0; a <= 16; a++) begin
-      if (a != REG_STATUS && !(a >= REG_DETECT_COUNT && a <= REG_ABORT_COUNT)) begin
+    for (int a = 0; a <= REG_LAST; a++) begin
+      if (a != REG_STATUS && !is_counter(a)) begin
         reg_check(7'(a), "after a frame cut by spi_cs_n");
       end
     end
@@ -2027,6 +2108,7 @@
 `include "tb/crx_tb_ring_limits.svh"
 `include "tb/crx_tb_nyquist.svh"
 `include "tb/crx_tb_test_capture.svh"
+`include "tb/crx_tb_mask.svh"
 
   // Each run starts from an initial block of its own. The simulator then compiles the runs as
   // separate routines, which takes minutes instead of most of an hour for one routine of all runs.
diff -ruN a/tb/crx_tb_mask.svh b/tb/crx_tb_mask.svh
--- a/tb/crx_tb_mask.svh
+++ b/tb/crx_tb_mask.svh
@@ -0,0 +1,141 @@
+  // bin mask registers: every bit, core reset and rst_n
+  task automatic mask_registers();
+    logic [15:0] one;
+    logic [15:0] values [3];
+    for (int position = 0; position < 16; position++) begin
+      one = 16'h0001 << position;
+      for (int pass = 0; pass < 2; pass++) begin
+        // a walking one in one register beside walking zeros, at other positions in the others
+        values[0] = one;
+        values[1] = ~((one << 5) | (one >> 11));
+        values[2] = (one << 11) | (one >> 5);
+        for (int n = 0; n < 3; n++) begin
+          reg_write(7'(REG_BIN_MASK_0 + n), pass == 0 ? values[n] : ~values[n]);
+        end
+        for (int n = 0; n < 3; n++) begin
+          reg_check(7'(REG_BIN_MASK_0 + n), $sformatf("walking bit %0d", position));
+        end
+      end
+    end
+
+    write_mask(48'h3C96_A50F_81E7);
+    reg_write(REG_MASK_COUNT, 16'h4D2B);
+    control(1'b0, 1'b1);
+    control(1'b0, 1'b0);
+    for (int a = REG_BIN_MASK_0; a <= REG_MASK_COUNT; a++) begin
+      reg_check(7'(a), "after a core reset");
+    end
+    chip_reset();
+    rx_flush = 1'b0;
+    rx_idle_only = 1'b1;
+    xcheck_after(100.0);
+    for (int a = REG_BIN_MASK_0; a <= REG_MASK_COUNT; a++) begin
+      reg_check(7'(a), "after rst_n");
+    end
+  endtask
+
+  // Silent lanes decide 0 in every bin, so with an all-ones pattern of 8 and a threshold of 8
+  // every bin detects in every frame, and each detection of pipe 0 has a twin in pipe 1 in the
+  // same cycle. With every bin masked nothing may open an entry or reach the port, and MASK_COUNT
+  // counts both detections of each pair.
+  task automatic mask_silent();
+    logic [15:0] data;
+    configure(24'h0000FF, 8, 8, 4, 16);
+    write_mask('1);
+    zero_counters();
+    reg_write(REG_MASK_COUNT, 16'h0000);
+    control(1'b1);
+    #(10000.0);
+    control(1'b1, 1'b0, 3'b111);
+    #(1000.0);
+    for (int a = REG_DETECT_COUNT; a <= REG_ABORT_COUNT; a++) begin
+      reg_check(7'(a), "with every bin masked");
+    end
+    reg_read(REG_MASK_COUNT, data);
+    if (data == 16'h0 || data[0]) begin
+      fail($sformatf("MASK_COUNT %0d after the silent lanes, expected an even number above 0", data));
+    end
+    note($sformatf("MASK_COUNT %0d with every bin masked", data));
+
+    // saturation, and a write while the count runs
+    reg_write(REG_MASK_COUNT, 16'hFFFE);
+    control(1'b1);
+    #(9000.0);
+    reg_expect(REG_MASK_COUNT, 16'hFFFF, 16'hFFFF, "after masked detections from 0xFFFE");
+    #(2000.0);
+    reg_expect(REG_MASK_COUNT, 16'hFFFF, 16'hFFFF, "saturated");
+    reg_write(REG_MASK_COUNT, 16'h0100);
+    reg_read(REG_MASK_COUNT, data);
+    if (data < 16'h0100 || data > 16'h0200) begin
+      fail($sformatf("MASK_COUNT 0x%04h soon after it was written 0x0100", data));
+    end
+    capture_off();
+    write_mask('0);
+  endtask
+
+  // The mask case against the model. The masks of its first group are written before capture.
+  // BIN_MASK_1 is written again while the case's waiting packet waits for a slot and the replay of
+  // bins 29 to 31 runs, both in bins that the write masks, then BIN_MASK_2 and BIN_MASK_0, which
+  // clears the bins of the first group's masked packet, before the second group comes.
+  localparam int MASK_EDGE_SAMPLES = 75;
+
+  task automatic run_mask_case();
+    logic [15:0] data;
+    int unchecked_before;
+    int second_group;
+    int entries;
+    abort_lanes = 3'b000;
+    unchecked_before = unchecked_samples;
+    load_case("mask");
+    bring_up("mask", 128, 4, case_mask_first);
+    play_all();
+
+    // rising edge 24 of the write, 2350 ns into the frame, at the sample the case gives
+    while (u_adc1.index < case_mask_write - MASK_EDGE_SAMPLES) @(posedge core_clk);
+    reg_write(REG_BIN_MASK_1, case_mask_second[31:16]);
+    note($sformatf("BIN_MASK_1 written, lane 1 at ADC sample %0d", u_adc1.index));
+    reg_read(REG_DROP_OLD_COUNT, data);
+    if (data != 16'd0) begin
+      fail("the waiting entry was dropped before BIN_MASK_1 was written, so its mask went untested");
+    end
+    for (int p = 0; p < packets; p++) begin
+      if (pkt_expect[p] == EXPECT_ONE && pkt_sync_end[p] < case_mask_write &&
+          (pkt_bins[p] & case_mask_second & ~case_mask_first) != '0 && (pkt_done[p] != 0 || pkt_aborts[p] != 0)) begin
+        fail($sformatf("packet %0d was replayed before its bins were masked, so the mask went untested", p));
+      end
+    end
+    reg_write(REG_BIN_MASK_2, case_mask_second[47:32]);
+    reg_write(REG_BIN_MASK_0, case_mask_second[15:0]);
+    mask_held = case_mask_first & case_mask_second;
+
+    // every entry opened before the writes has been granted or dropped before the second group's sync
+    // words end
+    second_group = case_samples;
+    for (int p = 0; p < packets; p++) begin
+      if (pkt_sync_end[p] > case_mask_write && pkt_sync_end[p] < second_group) begin
+        second_group = pkt_sync_end[p];
+      end
+    end
+    wait_samples(second_group);
+    mask_held = case_mask_second;
+
+    wait_quiet(200000.0);
+    check_outcomes(1'b1);
+    check_slots_idle();
+    check_counters();
+    check_detections();
+    entries = 0;
+    for (int p = 0; p < packets; p++) begin
+      if ((pkt_flags[p] & FLAG_DROP) == 0 || (pkt_flags[p] & FLAG_AGED) != 0) entries++;
+    end
+    reg_expect(REG_DETECT_COUNT, 16'(entries), 16'hFFFF, "with one entry for each unmasked packet");
+    reg_expect(REG_DROP_OLD_COUNT, 16'(aged_packets), 16'hFFFF, "with the waiting entry aged out");
+    reg_expect(REG_DROP_FULL_COUNT, 16'd0, 16'hFFFF, "after the mask case");
+    for (int a = REG_BIN_MASK_0; a <= REG_BIN_MASK_2; a++) begin
+      reg_check(7'(a), "after the mask case");
+    end
+    if (unchecked_samples != unchecked_before) begin
+      fail($sformatf("%0d replayed samples of the mask case lay outside the model's frames",
+                     unchecked_samples - unchecked_before));
+    end
+  endtask
diff -ruN a/tb/crx_tb_reset_cases.svh b/tb/crx_tb_reset_cases.svh
--- a/tb/crx_tb_reset_cases.svh
+++ b/tb/crx_tb_reset_cases.svh
@@ -7,6 +7,8 @@
 
     // every register away from its reset value, capture on
     configure(24'h5A3C96, 13, 11, 2, 300);
+    write_mask(48'h1E2D_3C4B_5A69);
+    reg_write(REG_MASK_COUNT, 16'h789A);
     reg_write(REG_DETECT_COUNT, 16'h1234);
     reg_write(REG_MERGE_COUNT, 16'h2345);
     reg_write(REG_DROP_FULL_COUNT, 16'h3456);
@@ -23,7 +25,7 @@
     #(200.0 * period_ns);
     test_mode = 1'b0;
     #(20.0 * period_ns);
-    for (int a = 0; a <= 16; a++) begin
+    for (int a = 0; a <= REG_LAST; a++) begin
       if (a != REG_STATUS) begin
         reg_check(7'(a), "after test_mode with rst_n high");
       end
@@ -36,39 +38,43 @@
   localparam int CLEAR_TRIALS = 34;
   localparam real CLEAR_STEP_NS = 9.7;
 
-  function automatic int counter_total(input logic [15:0] values [4]);
+  function automatic int counter_total(input logic [15:0] values [5]);
     int total;
     total = 0;
-    for (int n = 0; n < 4; n++) begin
+    for (int n = 0; n < 5; n++) begin
       total += int'(values[n]);
     end
     return total;
   endfunction
 
   task automatic read_detections(output int total);
-    logic [15:0] values [4];
+    logic [15:0] values [5];
     for (int n = 0; n < 4; n++) begin
       reg_read(7'(REG_DETECT_COUNT + n), values[n]);
     end
+    reg_read(REG_MASK_COUNT, values[4]);
     total = counter_total(values);
   endtask
 
   // Every lane is silent, so every bin decides 0 and, with an all-ones pattern of 8 and a threshold
   // of 8, every bin raises an edge detection once its histories hold 8 decisions. The two pipes take
   // the same beats and clear the same words in the same free cycles, so each detection of pipe 0 has
-  // a twin in pipe 1 and the four counters together grow by an even number. Lanes are cleared lowest
+  // a twin in pipe 1 and the five counters together grow by an even number. Lanes are cleared lowest
   // first, so lane 2 waits for lanes 0 and 1 and its clear ends while its beats run. The start moves
   // by a fraction of a frame from trial to trial, so that the clear ends in every beat of a frame.
+  // Bins 35 and 43 are masked as a pair of twins, and bin 6 without its twin, bin 14.
   task automatic run_lane_clear();
     int total;
     int previous;
     int odd;
+    logic [15:0] data;
     watchdog_ns = 2500000.0;
     chip_reset();
     rx_flush = 1'b1;
     xcheck_after(100.0);
     configure(24'h0000FF, 8, 8, 4, 16);
     zero_counters();
+    write_mask(48'h0808_0000_0040);
     control(1'b1);
     #(3000.0);
     expect_status(1'b1, "before the lane clears");
@@ -101,4 +107,9 @@
       control(1'b1);
     end
     note($sformatf("%0d detections in %0d trials, %0d trials odd", previous, CLEAR_TRIALS, odd));
+    reg_read(REG_MASK_COUNT, data);
+    if (data == 16'h0) begin
+      fail("MASK_COUNT stayed 0 with bins 6, 35 and 43 masked");
+    end
+    note($sformatf("MASK_COUNT %0d", data));
   endtask
