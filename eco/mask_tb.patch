diff -ruN a/tb/edh_tb.sv b/tb/edh_tb.sv
--- a/tb/edh_tb.sv	2026-12-23 07:08:09.719790943 +0000
+++ b/tb/edh_tb.sv	2026-12-23 07:45:26.417770287 +0000
@@ -13,6 +13,7 @@
   localparam int  LANE_GAP          = 32;
 
   string test_name;
+  string next_test;
   real   period_ns;
   int    seed;
 
@@ -272,6 +273,7 @@
       "config":       config_gate(frame, gate);
       "reset_stale":  stale_gate(frame, gate);
       "lane_order":   lane_order_gate(frame, gate);
+      "mask":         mask_gate(frame, gate);
       default:        stream_mixed(40 + random_below(30));
     endcase
   endfunction
@@ -527,11 +529,107 @@
     end
   endfunction
 
+  // hot-pixel mask: pixels 0 and 2047 at the ends of the range, 9 also the pixel field of a write
+  // to mask1, 313 and 802 masked in one frame each, 806 behind a disabled entry
+  int mask_lane_pixels [4][$];
+  bit mask_watched [NUM_PIXELS];
+  bit mask_after_reset;
+  int mask_writes_open;
+  int mask_photons_after_write;
+  bit mask_tail_armed;
+  int mask_tail_words;
+  int mask_tail_frames;
+
+  function automatic void watch_pixel(int pixel);
+    mask_lane_pixels[pixel & 3].push_back(pixel);
+    mask_watched[pixel] = 1;
+  endfunction
+
+  // the lanes' first pixels are those masked in frame 0, which the end-of-gate words carry
+  function automatic void mask_pixels();
+    for (int lane = 0; lane < 4; lane++)
+      mask_lane_pixels[lane].delete();
+    for (int p = 0; p < NUM_PIXELS; p++)
+      mask_watched[p] = 0;
+    watch_pixel(0);
+    watch_pixel(9);
+    watch_pixel(802);
+    watch_pixel(2047);
+    watch_pixel(313);
+    watch_pixel(806);
+
+    // one bit away from the entries at the ends
+    for (int bit_index = 0; bit_index < 11; bit_index++) begin
+      watch_pixel(1 << bit_index);
+      watch_pixel(2047 ^ (1 << bit_index));
+    end
+  endfunction
+
+  function automatic bit mask_expected(int pixel);
+    if (!mask_after_reset)
+      return (frames_received == 0) ? (pixel inside {0, 9, 802, 2047}) : (pixel inside {0, 313});
+    return frames_received > 0 && (pixel inside {802, 2047});
+  endfunction
+
+  // lane i streams slice i, every fourth photon on a watched pixel of the slice
+  function automatic void mask_gate(int frame, int gate);
+    int count;
+    int pixel;
+
+    count = gate_cycles(shot_config) * 4 - 24;
+    if (count < 16)
+      count = 16;
+    for (int lane = 0; lane < 4; lane++)
+      for (int i = 0; i < count; i++) begin
+        if (i % 4 == 0)
+          pixel = mask_lane_pixels[lane][(i / 4 + gate) % mask_lane_pixels[lane].size()];
+        else
+          pixel = pixel_of(lane, random_below(512));
+        push_photon(lane, pixel, scene_timestamp(pixel));
+      end
+
+    // two equal entries at pixel 0, pixel 313 in place of 9, and a disabled entry at 806
+    if (!mask_after_reset && frame == 0 && gate == 1) begin
+      write_config(REG_MASK + 1, MASK_ENABLE | 0);
+      write_config(REG_MASK + 2, MASK_ENABLE | 313);
+      write_config(REG_MASK + 3, 806);
+    end
+
+    // after rst_n, entry 1 keeps its reset value, a disabled entry at pixel 0, and entry 3 is a
+    // disabled copy of entry 2
+    if (mask_after_reset && frame == 0 && gate == 2) begin
+      write_config(REG_MASK, MASK_ENABLE | 2047);
+      write_config(REG_MASK + 2, MASK_ENABLE | 802);
+      write_config(REG_MASK + 3, 802);
+    end
+  endfunction
+
+  function automatic void note_mask(int lane, logic [25:0] word);
+    if (mask_tail_armed && lane == 0 && tdc[0].size() == 0) begin
+      mask_tail_armed = 0;
+      mask_tail_words = words_received;
+      mask_tail_frames = frames_started;
+    end
+    if (mask_after_reset || model.frame_starts != 1 || !model.frame_open)
+      return;
+    if (lane == 0 && word[2:0] == TYPE_CONFIG && word[18:15] >= REG_MASK)
+      mask_writes_open++;
+    else if (word[2:0] == TYPE_PHOTON && mask_writes_open == 3 && word[25:15] inside {313, 2047})
+      mask_photons_after_write++;
+  endfunction
+
   // words that follow a lane's end-of-gate word
   function automatic void after_gate(int frame, int gate);
     if (test_name == "config" && frame == 0 && gate == 7)
       write_config(REG_SHOT_PERIOD, 20);
 
+    // masked photons taken while the frame is closed still hold off the next frame start
+    if (test_name == "mask" && !mask_after_reset && frame == 1 && gate == shots_in_frame(shot_config) - 1) begin
+      for (int i = 0; i < 6000; i++)
+        push_photon(0, 0, i % 4096);
+      mask_tail_armed = 1;
+    end
+
     // next frame's photons queued right behind the frame's last end-of-gate word
     if (test_name == "same_pixel" && gate == shots_in_frame(shot_config) - 1)
       for (int lane = 0; lane < 4; lane++)
@@ -546,7 +644,10 @@
 
   function automatic void close_gate();
     for (int lane = 0; lane < 4; lane++)
-      push_word(lane, lane_word(random_below(2048), random_below(4096), TYPE_EOG));
+      if (test_name == "mask")
+        push_word(lane, lane_word(mask_lane_pixels[lane][0], 0, TYPE_EOG));
+      else
+        push_word(lane, lane_word(random_below(2048), random_below(4096), TYPE_EOG));
     after_gate(frame_of_gate, gate_in_frame);
   endfunction
 
@@ -567,6 +668,8 @@
       last_lane_word = core_cycle;
     if (test_name == "lane_order")
       note_pair(lane, word);
+    if (test_name == "mask")
+      note_mask(lane, word);
 
     if (model.frame_markers != markers) begin
       frame_end_cycle = core_cycle;
@@ -614,6 +717,9 @@
         fail($sformatf("pixel %0d hit only at %0d: first return center %0d confidence %0d, not a bin of width 1", index, directed_center[index], word[47:36], word[35:24]));
     end
 
+    if (test_name == "mask" && mask_watched[index] && word[48] == mask_expected(index))
+      fail($sformatf("mask: pixel %0d in frame %0d has active %0b, expected %0b", index, frames_received, word[48], !mask_expected(index)));
+
     if (index == 0)
       first_transfer_half = half_cycle;
     if (index == FRAME_WORDS - 1) begin
@@ -1220,6 +1326,64 @@
       fail($sformatf("lane_order: %0d of %0d pairs taken with the held lane first", pairs_held_first, pairs_seen));
   endtask
 
+  // writes before and during frame 0, rst_pt_n alone in frame 0, then rst_n alone in mid-gate
+  task automatic run_mask();
+    int first_gate;
+
+    test_name = "mask";
+    strict_shots = 1;
+    lanes_gapped = 0;
+    for (int p = 0; p < NUM_PIXELS; p++)
+      directed_center[p] = -1;
+    mask_pixels();
+    mask_after_reset = 0;
+    mask_writes_open = 0;
+    mask_photons_after_write = 0;
+    mask_tail_armed = 0;
+    mask_tail_words = 0;
+    mask_tail_frames = 0;
+    first_gate = gates_opened;
+
+    // the later of two writes to mask3 counts
+    write_config(REG_MASK + 3, MASK_ENABLE | 806);
+    write_config(REG_MASK, MASK_ENABLE | 0);
+    write_config(REG_MASK + 1, MASK_ENABLE | 2047);
+    write_config(REG_MASK + 2, MASK_ENABLE | 9);
+    write_config(REG_MASK + 3, MASK_ENABLE | 802);
+
+    wait_opened(first_gate + 4);
+    repeat (40) @(posedge clk_core);
+    #(period_ns * 0.5);
+    if (model.frame_starts != 1 || !model.frame_open || mask_writes_open != 3
+        || tdc[0].size() + tdc[1].size() + tdc[2].size() + tdc[3].size() < 100)
+      fail("mask: rst_pt_n not applied in mid-gate of frame 0 after its mask writes");
+    pt_reset(PT_RESET_CYCLES);
+
+    wait_frames(2);
+    if (mask_photons_after_write < 8)
+      fail($sformatf("mask: %0d photons of pixels 313 and 2047 after the writes in frame 0", mask_photons_after_write));
+    $display("mask: %0d photons masked before rst_n, %0d of pixels 313 and 2047 after the writes in frame 0",
+             model.masked, mask_photons_after_write);
+    $display("mask: %0d words of frame 1 drained when lane 0 ended its masked photons behind frame 1", mask_tail_words - FRAME_WORDS);
+    if (mask_tail_words <= FRAME_WORDS || mask_tail_frames != 2)
+      fail("mask: the masked photons behind frame 1 ended before its results were collected");
+
+    wait_opened(gates_opened + 1);
+    repeat (20) @(posedge clk_core);
+    #(period_ns * 0.5);
+    if (!model.frame_open || tdc[0].size() + tdc[1].size() + tdc[2].size() + tdc[3].size() < 100)
+      fail("mask: rst_n not applied in mid-gate");
+    mask_after_reset = 1;
+    core_reset(CORE_RESET_CYCLES, period_ns * 0.5);
+    wait_frames(2);
+    $display("mask: %0d photons masked after rst_n", model.masked);
+  endtask
+
+  function automatic void report_run();
+    $display("run %s: %0d photons, %0d words dropped, %0d group and %0d frame markers, %0d frames drained, %0d clk_core cycles",
+             test_name, model.photons, model.dropped, model.group_markers, model.frame_markers, frames_received, core_cycle);
+  endfunction
+
   initial begin
     #5ms;
     fail("watchdog: the run did not finish in 5 ms");
@@ -1315,11 +1479,23 @@
       "reset_stale":  run_reset_stale();
       "config_first": run_config_first();
       "lane_order":   run_lane_order();
+      "mask":         run_mask();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
-    $display("run %s: %0d photons, %0d words dropped, %0d group and %0d frame markers, %0d frames drained, %0d clk_core cycles",
-             test_name, model.photons, model.dropped, model.group_markers, model.frame_markers, frames_received, core_cycle);
+    report_run();
+
+    // sign-off takes twelve runs at most, so the mask run can follow another run after both resets
+    if ($value$plusargs("then=%s", next_test)) begin
+      if (next_test != "mask") begin
+        fail($sformatf("unknown test %s after %s", next_test, test_name));
+      end else begin
+        mid_cycle(1);
+        both_reset();
+        run_mask();
+        report_run();
+      end
+    end
     finish_run();
   end
 
