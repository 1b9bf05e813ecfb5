--- a/model/replay.py
+++ b/model/replay.py
@@ -14,7 +14,7 @@
                                      det=(Detection(...) or None, None),
                                      tx_phase=cycle % 4 == 0))
     records, errors = parse_records(model.moved_words)
-    model.counts             # totals per counter name
+    model.counts             # totals per counter name, "mask" included
     replay_speeds(records)   # the replay_speed of each replay
 
 step() returns what the outputs show during the cycle (tx_valid, tx_data,
@@ -24,6 +24,10 @@
 alive and no traffic. model.events and model.grants list what the arbiter
 did, by cycle. Reading a ring word that was never written raises.
 
+CycleInputs.bin_mask is the register file's 48-bit mask of revision 1.1, bit
+b for global bin b. A detection of a masked bin is discarded before the
+input stage and counted as "mask". The default of 0 behaves as revision 1.0.
+
 Helpers that need no cycle model: neighbour (crx_pkg's crx_neighbour),
 header_words, parse_records, record_frame_numbers (which frames a record's
 samples come from, to compare them with the channelizer model), sample_word
@@ -55,6 +59,9 @@
 
 COUNTERS = ("detect", "merge", "drop_full", "drop_old", "replay", "abort")
 
+# MASK_COUNT of revision 1.1 sits at 0x13, apart from the six counters at 0x0A to 0x0F
+ALL_COUNTERS = COUNTERS + ("mask",)
+
 
 def bin_step(bin_index, alias_high):
     """Centre of a global bin in 2 MHz steps from lane 0's lowest bin."""
@@ -227,6 +234,7 @@
     capture: bool = True
     merge_window: int = 4
     replay_length: int = 1024
+    bin_mask: int = 0                  # bit per global bin
 
 
 class Ring:
@@ -345,7 +353,7 @@
         self.winner = None
         self.queue = []
         self.entries = [Entry() for _ in range(ENTRIES)]
-        self.inc = dict.fromkeys(("detect", "merge", "drop_full", "drop_old", "replay"), 0)
+        self.inc = dict.fromkeys(("detect", "merge", "drop_full", "drop_old", "replay", "mask"), 0)
         self.last_event = None
 
     def empty(self):
@@ -500,6 +508,11 @@
             else:
                 inc["drop_full"] += 1
 
+        # a detection of a masked bin never reaches the input stage and is counted
+        bin_mask = inputs.bin_mask & ((1 << 48) - 1)
+        masked = [det is not None and (bin_mask >> det.bin) & 1 == 1 for det in inputs.det]
+        inc["mask"] = sum(masked)
+
         self.entries = nxt
         self.winner = winner
         self.queue = queue
@@ -511,7 +524,8 @@
                               mag=held[0].mag, age=age_of(write_index[held[0].bin >> 4], held[0].start),
                               dead=held[1] or lane_off[held[0].bin >> 4])
                          for held in self.det_in]
-        self.det_in = [None if det is None else (det, lane_off[det.bin >> 4]) for det in inputs.det]
+        self.det_in = [None if det is None or masked[pipe] else (det, lane_off[det.bin >> 4])
+                       for pipe, det in enumerate(inputs.det)]
         self.capture = bool(inputs.capture)
         self.merge_window = min(inputs.merge_window, MERGE_WINDOW_MAX)
         self.replay_length = inputs.replay_length & 0xFFFF
@@ -727,7 +741,7 @@
         self.grant_q = None
         self.cycle = 0
         self.moved_words = []
-        self.counts = dict.fromkeys(COUNTERS, 0)
+        self.counts = dict.fromkeys(ALL_COUNTERS, 0)
         self.grants = []
         self.events = []
         self.entries_seen = set()
