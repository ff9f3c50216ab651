--- a/tb/edh_slice_tb.sv
+++ b/tb/edh_slice_tb.sv
@@ -12,7 +12,7 @@
   localparam int CORE_RESET_CYCLES = 8;
   localparam int STALL_LIMIT       = 20000;
   localparam int MAX_DISTANCE      = 10;
-  localparam string WORKLOAD_FILE  = "tb/edh_slice_workload.txt";
+  localparam string WORKLOAD_FILE  = "tb/edh_slice_workload_bins6.txt";
 
   string test_name;
   real   period_ns;
@@ -625,12 +625,14 @@
     queue_groups(groups, count, step * 7 % PIXELS);
   endfunction
 
-  // a halving in bin 4 (pixel 90) or bin 3 (pixel 91) must also rewrite the counts of bin 1 in
-  // SRAM part 2, and fillers put the pixels' reads on the SRAM
+  // At six bins c[0][3:0] is the only count in SRAM part 1, and a halving in bin 1 moves b[0] and
+  // b[1] (part 0) and writes c[1] (part 2), so part 1 is written only for the halving. Bin 0 stays
+  // one LSB wide at 0, so its count sets the first return's confidence. Pixel 91 takes c[0] past 16,
+  // so a halving changes both of its parts. Fillers put the pixels' reads on the SRAM.
   function automatic void sram_part_group(int spacing);
     for (int i = 0; i < 15; i++) begin
-      push_photon(90, (i < 3) ? 768 : 2300);
-      push_photon(91, (i < 3) ? 768 : 1800);
+      push_photon(90, (i < 3) ? 0 : 1);
+      push_photon(91, (i < 6) ? 0 : 1);
       for (int filler = 0; filler < spacing; filler++)
         push_photon(200 + random_below(300), random_below(4096));
     end
@@ -643,11 +645,11 @@
       if (group < 3)
         push_group();
     end
-    // both pixels end on their saturating bin after a halving, so part 2 is not written again
-    // before the extraction reads it
+    // both pixels end on bin 1 after a halving, so part 1 is not written again before the
+    // extraction reads it
     for (int i = 0; i < 17; i++) begin
-      push_photon(90, 2300);
-      push_photon(91, 1800);
+      push_photon(90, 1);
+      push_photon(91, 1);
     end
     push_frame();
   endfunction
@@ -939,7 +941,7 @@
     $display("long_pixel: longest run %0d photons in consecutive cycles, %0d halvings", longest_streak, halvings);
   endtask
 
-  // A pixel hit only at t, with a step of at least 511 from the first photon, ends with its bin
+  // A pixel hit only at t, with a step of at least 682 from the first photon, ends with its bin
   // one LSB wide at t (two at the ends of the range), so its first return is known exactly.
   function automatic void single_timestamp_pixel(int pixel, int timestamp, int hits);
     int bin;
@@ -1015,18 +1017,22 @@
       fail($sformatf("timestamps: %0d single-timestamp pixels checked, %0d expected", probes_checked, 2 * edge_timestamps.size()));
   endtask
 
-  // A fresh pixel hit once at 1537 moves b[2] to 1537 and b[3] down by the step s, so bin 3 is its
-  // first return with center 1537 + (max(2048 - s, 1538) - 1537) / 2. With s = 0 nothing moves
-  // and bin 0 is the first return.
+  // A fresh pixel hit once at PROBE_TIME, one LSB above the initial lower boundary of the bin that
+  // ends at 2048, moves that boundary to PROBE_TIME and the upper one down by the step s, so this
+  // bin is its first return with center PROBE_TIME + (max(2048 - s, PROBE_TIME + 1) - PROBE_TIME) / 2.
+  // With s = 0 nothing moves and bin 0 is the first return.
+  localparam int PROBE_BIN  = NUM_BINS / 2 - 1;
+  localparam int PROBE_TIME = PROBE_BIN * 4096 / NUM_BINS + 1;
+
   function automatic void step_probe(int pixel, int step);
     int upper;
 
-    push_photon(pixel, 1537);
-    upper = (2048 - step > 1538) ? 2048 - step : 1538;
+    push_photon(pixel, PROBE_TIME);
+    upper = (2048 - step > PROBE_TIME + 1) ? 2048 - step : PROBE_TIME + 1;
     if (step == 0)
-      add_probe(pixel, 0, 256, 0);
+      add_probe(pixel, 0, (4096 / NUM_BINS) >> 1, 0);
     else
-      add_probe(pixel, 3, 1537 + ((upper - 1537) >> 1), 128 / (upper - 1537));
+      add_probe(pixel, PROBE_BIN, PROBE_TIME + ((upper - PROBE_TIME) >> 1), 128 / (upper - PROBE_TIME));
   endfunction
 
   // each group starts and ends with a probe, the photons before a marker on the old step and
--- a/tb/edh_tb.sv
+++ b/tb/edh_tb.sv
@@ -364,7 +364,7 @@
     for (int lane = 0; lane < 4; lane++)
       for (int bin = 0; bin < NUM_BINS; bin++)
         for (int i = 0; i < ((gate < 5) ? 4 : 3); i++)
-          push_photon(lane, pixel_of(lane, 100 + bin), 256 + 512 * bin);
+          push_photon(lane, pixel_of(lane, 100 + bin), (2 * bin + 1) * 4096 / (2 * NUM_BINS));
 
     if (frame == 0 && gate == 1)
       write_config(REG_INITIAL_STEP, 4095);
@@ -727,16 +727,17 @@
     end
   endfunction
 
-  // a halving in bin 4 (local pixel 90) or bin 3 (local pixel 91) must also rewrite the counts of
-  // bin 1 in SRAM part 2, and fillers put the pixels' reads on the SRAM
+  // a halving in bin 1 must also rewrite c[0][3:0], the only count in SRAM part 1 at six bins, and
+  // local pixel 91 takes c[0] past 16, so a halving changes both of its parts; fillers put the
+  // pixels' reads on the SRAM
   int sram_part_halved;
 
   function automatic void sram_part_gate(int frame, int gate);
     for (int lane = 0; lane < 4; lane++) begin
       stream_for_slice(lane, 20);
       for (int i = 0; i < 15; i++) begin
-        push_photon(lane, pixel_of(lane, 90), (i < 3) ? 768 : 2300);
-        push_photon(lane, pixel_of(lane, 91), (i < 3) ? 768 : 1800);
+        push_photon(lane, pixel_of(lane, 90), (i < 3) ? 0 : 1);
+        push_photon(lane, pixel_of(lane, 91), (i < 6) ? 0 : 1);
         for (int filler = 0; filler < 3; filler++)
           push_photon(lane, pixel_of(lane, 200 + random_below(300)), random_below(4096));
       end
