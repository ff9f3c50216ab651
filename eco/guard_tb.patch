diff -ruN a/tb/edh_tb.sv b/tb/edh_tb.sv
--- a/tb/edh_tb.sv	2026-12-23 15:48:55.862933811 +0000
+++ b/tb/edh_tb.sv	2026-12-23 15:48:55.865419967 +0000
@@ -13,7 +13,7 @@
   localparam int  LANE_GAP          = 32;
 
   string test_name;
-  string next_test;
+  string next_tests;
   real   period_ns;
   int    seed;
 
@@ -185,7 +185,8 @@
     int period;
     int last;
 
-    period = count_value(cfg[REG_SHOT_PERIOD]);
+    // the guard takes the last cycle of the period
+    period = count_value(cfg[REG_SHOT_PERIOD]) - int'(cfg[REG_GATE_GUARD][0]);
     last = int'(cfg[REG_GATE_DELAY]) + int'(cfg[REG_GATE_LENGTH]);
     if (last > period)
       last = period;
@@ -274,6 +275,7 @@
       "reset_stale":  stale_gate(frame, gate);
       "lane_order":   lane_order_gate(frame, gate);
       "mask":         mask_gate(frame, gate);
+      "guard":        guard_gate(frame, gate);
       default:        stream_mixed(40 + random_below(30));
     endcase
   endfunction
@@ -618,6 +620,112 @@
       mask_photons_after_write++;
   endfunction
 
+  // gate guard: the settings of each frame of the run, and the guard value written for it in the
+  // frame before (-1 for none)
+  typedef struct packed {
+    int period;
+    int delay;
+    int length;
+    int shots;
+    int groups;
+    int write;
+    int guard;
+  } guard_frame_t;
+
+  localparam int GUARD_FRAMES      = 15;
+  localparam int GUARD_RESET_FRAME = 12;
+
+  localparam guard_frame_t GUARD_PLAN [GUARD_FRAMES] = '{
+    '{40,   4,    100, 2, 2, 'h001, 1},  // cut by the guard and the period
+    '{33,   32,   5,   1, 2, -1,    1},  // delay at the guarded cycle
+    '{20,   25,   10,  1, 1, -1,    1},  // delay past the period
+    '{24,   0,    24,  2, 1, 'hffe, 0},  // window up to the period's end
+    '{1,    0,    3,   2, 1, -1,    0},  // period 1, high in the fire cycle
+    '{1,    0,    3,   4, 2, 'hfff, 1},  // period 1, never high
+    '{2,    0,    5,   4, 2, -1,    1},  // period 2, lanes behind
+    '{0,    4000, 200, 1, 1, -1,    1},  // period 4096
+    '{32,   2,    40,  2, 1, -1,    0},  // 0x002 at Q, 0xfff at Q+1
+    '{32,   2,    40,  2, 1, -1,    1},
+    '{32,   2,    40,  2, 1, 'hffe, 1},  // 0x001 at Q, 0x002 at Q+1
+    '{32,   2,    40,  2, 1, -1,    0},
+    '{36,   5,    30,  4, 1, 'hfff, 1},  // window ends before the guarded cycle
+    '{28,   3,    30,  2, 2, -1,    0},  // after rst_n
+    '{28,   3,    25,  2, 1, 'h801, 1}   // window ends with the period
+  };
+
+  int     guard_base;
+  int     guard_photons;
+  int     guard_cuts;
+  int     guard_delayed_fires;
+  int     guard_streak [4];
+  int     guard_longest [4];
+  longint guard_last_photon [4];
+  longint guard_start_edge;
+  longint guard_write_cycles [$];
+
+  function automatic void write_guard_plan(int index);
+    guard_frame_t plan;
+
+    plan = GUARD_PLAN[index];
+    write_config(REG_SHOT_PERIOD, plan.period);
+    write_config(REG_GATE_DELAY, plan.delay);
+    write_config(REG_GATE_LENGTH, plan.length);
+    write_config(REG_SHOTS, plan.shots);
+    write_config(REG_GROUPS, plan.groups);
+    if (plan.write >= 0)
+      write_config(REG_GATE_GUARD, plan.write);
+  endfunction
+
+  // lane i streams slice i at one photon per cycle, and gate 0 writes the next frame's settings
+  // the frame after the reset gets its settings after rst_n instead
+  function automatic void guard_gate(int frame, int gate);
+    int count;
+    int index;
+
+    count = gate_cycles(shot_config) * 4 - 24;
+    if (count < 16)
+      count = 16;
+    for (int lane = 0; lane < 4; lane++)
+      stream_for_slice(lane, count);
+
+    index = guard_base + frame + 1;
+    if (gate == 0 && index < GUARD_FRAMES && index != GUARD_RESET_FRAME + 1)
+      write_guard_plan(index);
+  endfunction
+
+  function automatic void guard_frame(config_t cfg);
+    int index;
+    guard_frame_t plan;
+
+    index = guard_base + frames_started - 1;
+    guard_start_edge = core_cycle - 8;
+    strict_shots = count_value(cfg[REG_SHOT_PERIOD]) > 2;
+    if (index >= GUARD_FRAMES) begin
+      fail($sformatf("guard: frame %0d started, beyond the %0d planned", index, GUARD_FRAMES));
+      return;
+    end
+    plan = GUARD_PLAN[index];
+    if (int'(cfg[REG_SHOT_PERIOD]) != plan.period || int'(cfg[REG_GATE_DELAY]) != plan.delay
+        || int'(cfg[REG_GATE_LENGTH]) != plan.length || int'(cfg[REG_SHOTS]) != plan.shots
+        || int'(cfg[REG_GROUPS]) != plan.groups || int'(cfg[REG_GATE_GUARD]) != plan.guard)
+      fail($sformatf("guard: frame %0d starts on period %0d, delay %0d, length %0d, %0d x %0d shots, guard %0d, not on its planned settings",
+                     index, cfg[REG_SHOT_PERIOD], cfg[REG_GATE_DELAY], cfg[REG_GATE_LENGTH], cfg[REG_SHOTS], cfg[REG_GROUPS],
+                     cfg[REG_GATE_GUARD]));
+  endfunction
+
+  function automatic void note_guard(int lane, logic [25:0] word);
+    if (lane == 0 && word[2:0] == TYPE_CONFIG && word[18:15] == REG_GATE_GUARD)
+      guard_write_cycles.push_back(core_cycle);
+
+    // photons taken in consecutive cycles
+    if (word[2:0] == TYPE_PHOTON) begin
+      guard_streak[lane] = (guard_last_photon[lane] == core_cycle - 1) ? guard_streak[lane] + 1 : 1;
+      guard_last_photon[lane] = core_cycle;
+      if (guard_streak[lane] > guard_longest[lane])
+        guard_longest[lane] = guard_streak[lane];
+    end
+  endfunction
+
   // words that follow a lane's end-of-gate word
   function automatic void after_gate(int frame, int gate);
     if (test_name == "config" && frame == 0 && gate == 7)
@@ -670,6 +778,8 @@
       note_pair(lane, word);
     if (test_name == "mask")
       note_mask(lane, word);
+    if (test_name == "guard")
+      note_guard(lane, word);
 
     if (model.frame_markers != markers) begin
       frame_end_cycle = core_cycle;
@@ -753,6 +863,8 @@
     int length;
     int per_group;
     int total;
+    bit in_window;
+    bit guarded;
     logic expected_gate;
 
     if (frame_running)
@@ -760,7 +872,8 @@
 
     if ((shot_group || shot_frame) && !shot_fire)
       fail("shot_group or shot_frame high without shot_fire");
-    if (shot_fire && shot_fire_last)
+    // with a period of 1 every cycle may fire
+    if (shot_fire && shot_fire_last && count_value(shot_config[REG_SHOT_PERIOD]) != 1)
       fail("shot_fire high for more than one clk_qtr cycle");
 
     if (shot_fire) begin
@@ -784,6 +897,8 @@
         frame_running = 1;
         frames_started++;
         shot_index = 0;
+        if (test_name == "guard")
+          guard_frame(shot_config);
       end else begin
         period = count_value(shot_config[REG_SHOT_PERIOD]);
         per_group = count_value(shot_config[REG_SHOTS]);
@@ -794,6 +909,8 @@
           fail("more shots than the frame's configuration gives");
         if (strict_shots ? shot_since != period : shot_since < period)
           fail($sformatf("shot %0d fired %0d clk_qtr cycles after the last, period %0d", shot_index, shot_since, period));
+        if (shot_since > period && period > 1 && shot_config[REG_GATE_GUARD][0])
+          guard_delayed_fires++;
         if (shot_group !== (shot_index % per_group == 0))
           fail($sformatf("shot_group is %0b on shot %0d with %0d shots per group", shot_group, shot_index, per_group));
       end
@@ -825,10 +942,15 @@
     if (frame_running) begin
       if (strict_shots && !shot_fire && shot_since == period && shot_index + 1 < total)
         fail($sformatf("no shot_fire %0d clk_qtr cycles after shot %0d", period, shot_index));
-      expected_gate = (shot_since >= delay) && (shot_since < delay + length) && (shot_since < period);
+      in_window = (shot_since >= delay) && (shot_since < delay + length) && (shot_since < period);
+      guarded = shot_config[REG_GATE_GUARD][0] && (shot_since == period - 1);
+      expected_gate = in_window && !guarded;
+      if (in_window && guarded)
+        guard_cuts++;
       if (shot_gate !== expected_gate && !gate_error_seen) begin
         gate_error_seen = 1;
-        fail($sformatf("shot_gate %0b at cycle %0d of shot %0d (delay %0d, length %0d, period %0d)", shot_gate, shot_since, shot_index, delay, length, period));
+        fail($sformatf("shot_gate %0b at cycle %0d of shot %0d (delay %0d, length %0d, period %0d, guard %0b)",
+                       shot_gate, shot_since, shot_index, delay, length, period, shot_config[REG_GATE_GUARD][0]));
       end
     end else if (shot_gate) begin
       fail("shot_gate high outside a frame");
@@ -1379,6 +1501,140 @@
     $display("mask: %0d photons masked after rst_n", model.masked);
   endtask
 
+  task automatic wait_guard_gate(int index, int gate);
+    while (!(gate_open && guard_base + frame_of_gate == index && gate_in_frame == gate))
+      @(posedge clk_core);
+  endtask
+
+  // the frame starts at a single shot_sync sample, lane 0 taking one guard write at its start edge Q
+  // and another at Q+1, once the frame before has been collected
+  task automatic guard_boundary(int index, int at_start, int after_start);
+    int started;
+    longint taken;
+    longint taken_after;
+
+    while (guard_base + frames_started < index)
+      @(posedge clk_core);
+    shot_sync = 1'b0;
+    wait_words(FRAME_WORDS * (index - 1) + 100);
+
+    started = frames_started;
+    @(qtr_seen);
+    repeat (3) @(posedge clk_core);
+    write_config(REG_GATE_GUARD, at_start);
+    #1 shot_sync = 1'b1;
+    @(posedge clk_core);
+    write_config(REG_GATE_GUARD, after_start);
+    #1 shot_sync = 1'b0;
+    repeat (10) @(posedge clk_core);
+
+    if (frames_started != started + 1) begin
+      fail($sformatf("guard: frame %0d did not start at the shot_sync sample", index));
+    end else begin
+      taken = (guard_write_cycles.size() >= 2) ? guard_write_cycles[$ - 1] - guard_start_edge : -100;
+      taken_after = (guard_write_cycles.size() >= 2) ? guard_write_cycles[$] - guard_start_edge : -100;
+      $display("guard: frame %0d, write 0x%03h taken at Q%s%0d and 0x%03h at Q%s%0d", index,
+               at_start, (taken < 0) ? "" : "+", taken, after_start, (taken_after < 0) ? "" : "+", taken_after);
+      if (taken != 0 || taken_after != 1)
+        fail($sformatf("guard: the writes around the start of frame %0d were taken at Q%s%0d and Q%s%0d, not at Q and Q+1",
+                       index, (taken < 0) ? "" : "+", taken, (taken_after < 0) ? "" : "+", taken_after));
+    end
+    shot_sync = 1'b1;
+  endtask
+
+  // rst_pt_n alone in frame 0, writes at the start edges of frames 8 and 10, rst_n alone in frame 12
+  task automatic run_guard();
+    int streak;
+
+    test_name = "guard";
+    strict_shots = 1;
+    lanes_gapped = 0;
+    for (int p = 0; p < NUM_PIXELS; p++)
+      directed_center[p] = -1;
+    guard_base = 0;
+    guard_photons = 0;
+    guard_cuts = 0;
+    guard_delayed_fires = 0;
+    guard_write_cycles.delete();
+    for (int lane = 0; lane < 4; lane++) begin
+      guard_streak[lane] = 0;
+      guard_longest[lane] = 0;
+      guard_last_photon[lane] = 0;
+    end
+
+    // the guard set through bit 0 alone, then words that must leave it set
+    write_guard_plan(0);
+    write_config(REG_GATE_GUARD + 1, 0);
+    write_config(REG_GATE_GUARD + 8, 0);
+    for (int lane = 1; lane < 4; lane++)
+      push_word(lane, config_word(REG_GATE_GUARD, 0));
+
+    wait_guard_gate(0, 1);
+    repeat (40) @(posedge clk_core);
+    #(period_ns * 0.5);
+    if (!model.frame_open || model.working[REG_GATE_GUARD] != 1 || model.registers[REG_GATE_GUARD] != 1)
+      fail("guard: rst_pt_n not applied in mid-gate of frame 0 with the guard set");
+    pt_reset(PT_RESET_CYCLES);
+
+    guard_boundary(8, 'h002, 'hfff);
+    guard_boundary(10, 'h001, 'h002);
+
+    wait_guard_gate(GUARD_RESET_FRAME, 2);
+    repeat (20) @(posedge clk_core);
+    #(period_ns * 0.5);
+    if (!model.frame_open || model.working[REG_GATE_GUARD] != 1 || model.registers[REG_GATE_GUARD] != 1)
+      fail($sformatf("guard: rst_n not applied in mid-gate of frame %0d with the guard set", GUARD_RESET_FRAME));
+    guard_photons = model.photons;
+    core_reset(CORE_RESET_CYCLES, period_ns * 0.5);
+    guard_base = GUARD_RESET_FRAME + 1;
+    write_guard_plan(guard_base);
+
+    // no frame beyond the plan
+    while (frames_started < GUARD_FRAMES - guard_base)
+      @(posedge clk_core);
+    shot_sync = 1'b0;
+    wait_frames(GUARD_FRAMES - guard_base);
+    shot_sync = 1'b1;
+
+    streak = guard_longest[0];
+    for (int lane = 1; lane < 4; lane++)
+      if (guard_longest[lane] < streak)
+        streak = guard_longest[lane];
+    $display("guard: %0d frames, %0d photons, %0d high cycles taken by the guard, %0d fires delayed in guarded frames of period 2 or more",
+             guard_base + frames_started, guard_photons + model.photons, guard_cuts, guard_delayed_fires);
+    $display("guard: the lowest lane took %0d photons in consecutive clk_core cycles", streak);
+    if (guard_cuts == 0 || guard_delayed_fires == 0)
+      fail($sformatf("guard: %0d high cycles taken by the guard and %0d fires delayed, not both seen", guard_cuts, guard_delayed_fires));
+    // the gate of the 4096-cycle frame carries 356 photons a lane
+    if (streak < 300)
+      fail($sformatf("guard: the lanes took at most %0d photons in consecutive cycles, not the full rate", streak));
+  endtask
+
+  // the runs named in +then, each after both resets
+  task automatic run_chain(string names);
+    int first;
+    string name;
+
+    first = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i < names.len() && names[i] != ",")
+        continue;
+      name = names.substr(first, i - 1);
+      first = i + 1;
+      if (name != "mask" && name != "guard") begin
+        fail($sformatf("unknown test %s after %s", name, test_name));
+        return;
+      end
+      mid_cycle(1);
+      both_reset();
+      if (name == "mask")
+        run_mask();
+      else
+        run_guard();
+      report_run();
+    end
+  endtask
+
   function automatic void report_run();
     $display("run %s: %0d photons, %0d words dropped, %0d group and %0d frame markers, %0d frames drained, %0d clk_core cycles",
              test_name, model.photons, model.dropped, model.group_markers, model.frame_markers, frames_received, core_cycle);
@@ -1480,22 +1736,15 @@
       "config_first": run_config_first();
       "lane_order":   run_lane_order();
       "mask":         run_mask();
+      "guard":        run_guard();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
     report_run();
 
-    // sign-off takes twelve runs at most, so the mask run can follow another run after both resets
-    if ($value$plusargs("then=%s", next_test)) begin
-      if (next_test != "mask") begin
-        fail($sformatf("unknown test %s after %s", next_test, test_name));
-      end else begin
-        mid_cycle(1);
-        both_reset();
-        run_mask();
-        report_run();
-      end
-    end
+    // sign-off takes twelve runs at most, so the mask and guard runs can follow another run
+    if ($value$plusargs("then=%s", next_tests))
+      run_chain(next_tests);
     finish_run();
   end
 
