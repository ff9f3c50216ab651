diff -ruN a/tb/edh_slice_tb.sv b/tb/edh_slice_tb.sv
--- a/tb/edh_slice_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/edh_slice_tb.sv	2026-12-24 05:29:40.856106025 +0000
@@ -0,0 +1,631 @@
+`timescale 1ns/1ps
+
+module edh_slice_tb;
+
+  import edh_pkg::*;
+  import edh_model_pkg::*;
+
+  localparam int PIXELS            = 512;
+  localparam int UNTAKEN_LIMIT     = 10;
+  localparam int INIT_CYCLES       = 512;
+  localparam int INIT_LATENCY      = 3;
+  localparam int CORE_RESET_CYCLES = 8;
+  localparam int STALL_LIMIT       = 20000;
+
+  string test_name;
+  real   period_ns;
+
+  logic        clk_core;
+  logic        clk_half;
+  logic        rst_n;
+  logic        ev_valid;
+  logic [23:0] ev_data;
+  logic        ev_ready;
+  logic        res_valid;
+  logic [61:0] res_data;
+  logic        res_ready;
+  logic        test_mode;
+  logic [3:0]  scan_out;
+
+  edh_slice dut (
+    .clk_core  (clk_core),
+    .clk_half  (clk_half),
+    .rst_n     (rst_n),
+    .ev_valid  (ev_valid),
+    .ev_data   (ev_data),
+    .ev_ready  (ev_ready),
+    .res_valid (res_valid),
+    .res_data  (res_data),
+    .res_ready (res_ready),
+    .scan_en   (1'b0),
+    .test_mode (test_mode),
+    .scan_in   (4'd0),
+    .scan_out  (scan_out)
+  );
+
+  edh_model model;
+
+  // divider of the top
+  logic [1:0] divider_sync;
+  logic       divider_rst_n;
+  logic       phase_half;
+  bit         half_edge;
+
+  always @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n)
+      divider_sync <= 2'b00;
+    else
+      divider_sync <= {divider_sync[0], 1'b1};
+  end
+
+  assign divider_rst_n = test_mode ? rst_n : divider_sync[1];
+
+  always @(posedge clk_core or negedge divider_rst_n) begin
+    if (!divider_rst_n)
+      phase_half <= 1'b0;
+    else
+      phase_half <= ~phase_half;
+  end
+
+  // both clocks are set in one process, so that clk_half rises in the time step of clk_core and
+  // its registers see the values from before the edge
+  initial begin
+    clk_core = 1'b0;
+    clk_half = 1'b0;
+    period_ns = 8.0;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0);
+      half_edge = phase_half || test_mode;
+      clk_core = 1'b1;
+      clk_half = half_edge;
+      #(period_ns / 2.0);
+      clk_core = 1'b0;
+      clk_half = 1'b0;
+    end
+  end
+
+  // errors and end of run
+  int    errors;
+  string first_error;
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors == 1)
+      first_error = message;
+    if (errors <= 12)
+      $display("ERROR at %0t ps: %s", $time, message);
+  endfunction
+
+  task automatic finish_run();
+    if (errors > 0) begin
+      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
+      $fatal(1, "edh_slice_tb: %0d errors", errors);
+    end
+    $display("BENCH PASS");
+    $finish;
+  endtask
+
+  // one generator for the stimulus and one for each process at the falling edge, so that the
+  // order in which a simulator runs those processes does not change the run
+  int unsigned rng;
+  int unsigned gap_rng;
+  int unsigned ready_rng;
+
+  function automatic int draw(ref int unsigned state, input int limit);
+    state ^= state << 13;
+    state ^= state >> 17;
+    state ^= state << 5;
+    return int'(state % limit);
+  endfunction
+
+  function automatic int random_below(int limit);
+    return draw(rng, limit);
+  endfunction
+
+  // event words
+  logic [23:0] words [$];
+  bit          gaps;
+  bit          ev_taken;
+
+  function automatic void push_event(int pixel, int value, logic [2:0] kind);
+    words.push_back({pixel[8:0], value[11:0], kind});
+  endfunction
+
+  function automatic void push_photon(int pixel, int timestamp);
+    push_event(pixel, (timestamp < 0) ? 0 : (timestamp > 4095) ? 4095 : timestamp, TYPE_PHOTON);
+  endfunction
+
+  function automatic void push_start(int step);
+    push_event(0, step, TYPE_START);
+  endfunction
+
+  function automatic void push_group();
+    push_event(0, 0, TYPE_GROUP);
+  endfunction
+
+  function automatic void push_frame();
+    push_event(0, 0, TYPE_FRAME);
+  endfunction
+
+  always @(negedge clk_core) begin
+    if (ev_valid && !ev_taken) begin
+      // held until taken
+    end else if (words.size() > 0 && !(gaps && draw(gap_rng, 4) == 0)) begin
+      ev_valid <= 1'b1;
+      ev_data <= words[0];
+    end else begin
+      ev_valid <= 1'b0;
+    end
+    ev_taken = 0;
+  end
+
+  // result side, changed only after clk_half edges
+  bit random_ready;
+  int ready_low;
+
+  always @(negedge clk_core) begin
+    if (half_edge) begin
+      if (ready_low > 0) begin
+        ready_low--;
+        res_ready <= 1'b0;
+      end else if (random_ready) begin
+        res_ready <= (draw(ready_rng, 3) != 0);
+      end else begin
+        res_ready <= 1'b1;
+      end
+    end
+  end
+
+  // monitor state
+  typedef enum {IN_RESET, INITIALIZING, TAKING, EXTRACTING} slice_state_t;
+
+  slice_state_t state;
+  longint      core_edge;
+  longint      release_edge;
+  longint      marker_edge;
+  longint      last_progress;
+  int          init_length;
+  int          init_lengths [$];
+  bit          init_late_seen;
+  bit          judged;
+  bit          release_in_test;
+  logic [61:0] expected [$];
+  int          markers;
+  int          results;
+  int          photons;
+  int          frames_received;
+  int          frames_total;
+  int          halved_seen;
+  int          result_errors;
+  bit          hold_pending;
+  logic [61:0] held_data;
+  logic        res_valid_last;
+  logic [61:0] res_data_last;
+  bit          half_edge_last;
+  bit          valid_at_reset;
+
+  function automatic void clear_slice();
+    for (int p = 0; p < PIXELS; p++)
+      model.init_pixel(p);
+    model.step = int'(DEFAULT_STEP);
+    expected.delete();
+    markers = 0;
+    results = 0;
+    frames_received = 0;
+    hold_pending = 0;
+  endfunction
+
+  // every slice result of the frame, then the initial words written back
+  function automatic void take_frame_marker();
+    logic [63:0] host;
+
+    for (int p = 0; p < PIXELS; p++) begin
+      host = model.result_word(p);
+      expected.push_back({p[8:0], host[52:0]});
+    end
+    halved_seen += model.halved[90] + model.halved[91];
+    for (int p = 0; p < PIXELS; p++)
+      model.init_pixel(p);
+    markers++;
+  endfunction
+
+  function automatic void event_transfer(logic [23:0] word);
+    case (word[2:0])
+      TYPE_PHOTON: begin
+        model.apply_photon(int'(word[23:15]), int'(word[14:3]), model.step);
+        photons++;
+      end
+      TYPE_START: model.step = int'(word[14:3]);
+      TYPE_GROUP: model.group_marker();
+      TYPE_FRAME: take_frame_marker();
+      default: fail($sformatf("the bench sent type %0d", word[2:0]));
+    endcase
+  endfunction
+
+  function automatic void result_transfer(logic [61:0] word);
+    int index;
+    logic [61:0] want;
+
+    index = results % PIXELS;
+    want = expected.pop_front();
+    last_progress = core_edge;
+    if (int'(word[61:53]) != index)
+      fail($sformatf("result %0d of frame %0d carries pixel %0d, not the next in ascending order", index, results / PIXELS, word[61:53]));
+    else if (word !== want) begin
+      result_errors++;
+      if (result_errors <= 4)
+        $display("MISMATCH pixel %0d: expected bin %0d h%0d a%0d c1 %0d q1 %0d c2 %0d q2 %0d, seen bin %0d h%0d a%0d c1 %0d q1 %0d c2 %0d q2 %0d",
+                 index, want[52:50], want[49], want[48], want[47:36], want[35:24], want[23:12], want[11:0],
+                 word[52:50], word[49], word[48], word[47:36], word[35:24], word[23:12], word[11:0]);
+      fail($sformatf("result word of pixel %0d in frame %0d differs from the model (%h, expected %h)", index, results / PIXELS, word, want));
+    end
+    results++;
+    if (index == PIXELS - 1) begin
+      frames_received++;
+      frames_total++;
+    end
+  endfunction
+
+  // ev_ready against the interface
+  function automatic void check_ready();
+    int untaken;
+
+    case (state)
+      INITIALIZING: begin
+        if (ev_ready === 1'b1) begin
+          init_length = int'(core_edge - release_edge);
+          if (core_edge <= release_edge + INIT_CYCLES)
+            fail($sformatf("ev_ready high %0d cycles after the release, while the initializer runs", core_edge - release_edge));
+          init_lengths.push_back(init_length);
+          state = TAKING;
+        end else if (core_edge > release_edge + INIT_CYCLES + INIT_LATENCY && !init_late_seen) begin
+          init_late_seen = 1;
+          fail($sformatf("ev_ready still low %0d cycles after the release", core_edge - release_edge));
+        end
+      end
+      TAKING: begin
+        if (ev_ready !== 1'b1)
+          fail($sformatf("ev_ready %b outside reset, the initializer and an extraction", ev_ready));
+      end
+      EXTRACTING: begin
+        untaken = PIXELS * markers - results;
+        if (ev_ready !== 1'b0 && core_edge == marker_edge + 1) begin
+          fail("ev_ready high in the cycle after a frame marker was taken");
+          state = TAKING;
+        end else if (ev_ready === 1'b1) begin
+          if (untaken > UNTAKEN_LIMIT)
+            fail($sformatf("ev_ready rose with %0d results not yet taken, more than the %0d that may still be on their way to res_",
+                           untaken, UNTAKEN_LIMIT));
+          state = TAKING;
+        end else if (res_valid === 1'b1 && res_data[61:53] == PIXELS - 1 && untaken == 1) begin
+          fail("ev_ready low while the 512th result is offered");
+          state = TAKING;
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
+  always @(posedge clk_core) begin
+    core_edge++;
+
+    if (!rst_n) begin
+      if (judged && (ev_ready !== 1'b0 || res_valid !== 1'b0))
+        fail($sformatf("ev_ready %b res_valid %b in reset", ev_ready, res_valid));
+    end else if (state == INITIALIZING && core_edge <= release_edge) begin
+      if (judged && (ev_ready !== 1'b0 || res_valid !== 1'b0))
+        fail($sformatf("ev_ready %b res_valid %b before the core reset release", ev_ready, res_valid));
+    end else if (judged) begin
+      check_ready();
+
+      if ($isunknown({ev_ready, res_valid}) || (res_valid === 1'b1 && $isunknown(res_data)))
+        fail("slice output unknown after reset");
+
+      if (ev_valid && ev_ready === 1'b1) begin
+        event_transfer(ev_data);
+        void'(words.pop_front());
+        ev_taken = 1;
+        last_progress = core_edge;
+        if (ev_data[2:0] == TYPE_FRAME) begin
+          state = EXTRACTING;
+          marker_edge = core_edge;
+        end
+      end
+
+      // result port at clk_half edges only
+      if (!half_edge_last && (res_valid !== res_valid_last || res_data !== res_data_last))
+        fail("res_valid or res_data changed away from a clk_half edge");
+      if (half_edge) begin
+        if (hold_pending && (res_valid !== 1'b1 || res_data !== held_data))
+          fail("result word dropped or changed while res_ready was low");
+        hold_pending = 0;
+        if (res_valid === 1'b1) begin
+          if (expected.size() == 0) begin
+            fail($sformatf("result word of pixel %0d with no frame marker taken", res_data[61:53]));
+          end else if (res_ready) begin
+            result_transfer(res_data);
+          end else begin
+            hold_pending = 1;
+            held_data = res_data;
+          end
+        end
+      end
+    end
+
+    res_valid_last = res_valid;
+    res_data_last = res_data;
+    half_edge_last = half_edge;
+
+    if (core_edge - last_progress > STALL_LIMIT) begin
+      fail($sformatf("no event or result transfer for %0d clk_core cycles", STALL_LIMIT));
+      last_progress = core_edge;
+    end
+    if (errors >= 12)
+      finish_run();
+  end
+
+  always @(negedge rst_n) begin
+    #0.5;
+    if (judged && (ev_ready !== 1'b0 || res_valid !== 1'b0))
+      fail($sformatf("ev_ready %b res_valid %b not cleared at once by rst_n", ev_ready, res_valid));
+  end
+
+  // R is the second clk_core edge after rst_n rises, and in test_mode, where the synchronizers
+  // pass the pin, the last edge before the rise
+  always @(posedge rst_n) begin
+    release_in_test = test_mode;
+    release_edge = core_edge + (test_mode ? 0 : 2);
+    state = INITIALIZING;
+    init_late_seen = 0;
+  end
+
+  // resets, asserted and released in the middle of a clk_core cycle
+  task automatic mid_cycle(int cycles);
+    repeat (cycles) @(posedge clk_core);
+    #(period_ns * 0.4);
+  endtask
+
+  // a frame-start marker given here is offered through the reset and the initializer
+  task automatic core_reset(int cycles, int start_step = -1);
+    valid_at_reset = res_valid;
+    rst_n = 1'b0;
+    state = IN_RESET;
+    clear_slice();
+    words.delete();
+    ev_valid = 1'b0;
+    if (start_step >= 0)
+      push_start(start_step);
+    mid_cycle(cycles);
+    rst_n = 1'b1;
+    judged = 1;
+  endtask
+
+  task automatic wait_results(int count);
+    while (results < count)
+      @(posedge clk_core);
+  endtask
+
+  task automatic wait_taking();
+    @(posedge clk_core);
+    while (state != TAKING)
+      @(posedge clk_core);
+  endtask
+
+  task automatic wait_drained();
+    while (words.size() > 0 || expected.size() > 0 || state != TAKING)
+      @(posedge clk_core);
+  endtask
+
+  // stimulus
+  function automatic int scene_timestamp(int pixel);
+    int pick;
+
+    pick = random_below(100);
+    if (pick < 45)
+      return 300 + (pixel * 733) % 3000 + random_below(17) - 8;
+    if (pick < 70)
+      return 200 + (pixel * 1931 + 1234) % 3600 + random_below(33) - 16;
+    return random_below(4096);
+  endfunction
+
+  // photons over all pixels with same-pixel runs, pairs at distances 1 to 6 and one pixel run
+  // past saturation
+  function automatic void group_traffic(int count, int hot_pixel);
+    int pixel;
+    int run;
+    int target;
+
+    run = 0;
+    pixel = random_below(PIXELS);
+    for (int i = 0; i < count; i++) begin
+      if (run > 0) begin
+        run--;
+      end else begin
+        pixel = random_below(PIXELS);
+        if (random_below(4) == 0)
+          run = 1 + random_below(5);
+      end
+      push_photon(pixel, scene_timestamp(pixel));
+    end
+
+    for (int distance = 1; distance <= 6; distance++) begin
+      target = random_below(PIXELS);
+      push_photon(target, scene_timestamp(target));
+      for (int i = 1; i < distance; i++)
+        push_photon((target + 1 + i) % PIXELS, random_below(4096));
+      push_photon(target, scene_timestamp(target));
+    end
+
+    for (int i = 0; i < 40; i++)
+      push_photon(hot_pixel, 1500 + random_below(9) - 4);
+  endfunction
+
+  function automatic void queue_groups(int groups, int count, int hot_pixel);
+    for (int group = 0; group < groups; group++) begin
+      group_traffic(count, (hot_pixel + group * 131) % PIXELS);
+      if (group < groups - 1)
+        push_group();
+    end
+    push_frame();
+  endfunction
+
+  function automatic void queue_frame(int step, int groups, int count);
+    push_start(step);
+    queue_groups(groups, count, step * 7 % PIXELS);
+  endfunction
+
+  // a halving in bin 4 (pixel 90) or bin 3 (pixel 91) must also rewrite the counts of bin 1 in
+  // SRAM part 2, and fillers put the pixels' reads on the SRAM
+  function automatic void sram_part_group(int spacing);
+    for (int i = 0; i < 15; i++) begin
+      push_photon(90, (i < 3) ? 768 : 2300);
+      push_photon(91, (i < 3) ? 768 : 1800);
+      for (int filler = 0; filler < spacing; filler++)
+        push_photon(200 + random_below(300), random_below(4096));
+    end
+  endfunction
+
+  function automatic void queue_sram_part_frame(int spacing, int step);
+    push_start(step);
+    for (int group = 0; group < 4; group++) begin
+      sram_part_group(spacing);
+      if (group < 3)
+        push_group();
+    end
+    // both pixels end on their saturating bin after a halving, so part 2 is not written again
+    // before the extraction reads it
+    for (int i = 0; i < 17; i++) begin
+      push_photon(90, 2300);
+      push_photon(91, 1800);
+    end
+    push_frame();
+  endfunction
+
+  // runs
+  task automatic run_frames();
+    random_ready = 1;
+    gaps = 1;
+    queue_frame(256, 3, 500);
+    queue_frame(4095, 2, 400);
+
+    // the queue fills behind a held res_ready at the end of frame 0's extraction
+    wait_results(PIXELS - 20);
+    ready_low = 120;
+    wait_results(PIXELS + 300);
+    mid_cycle(1);
+    core_reset(CORE_RESET_CYCLES, 3);
+    $display("frames: reset 300 results into the extraction of frame 1, res_valid %b", valid_at_reset);
+    queue_groups(2, 300, 21);
+    queue_frame(0, 2, 300);
+    queue_frame(100, 4, 250);
+    wait_results(PIXELS - 10);
+    ready_low = 60;
+    wait_drained();
+    if (frames_received != 3)
+      fail($sformatf("frames: %0d frames received after the reset, 3 expected", frames_received));
+  endtask
+
+  task automatic run_sram_part();
+    random_ready = 1;
+    gaps = 0;
+    queue_sram_part_frame(3, 256);
+    queue_sram_part_frame(0, 64);
+    wait_drained();
+    if (frames_received != 2)
+      fail($sformatf("sram_part: %0d frames received, 2 expected", frames_received));
+    if (halved_seen != 4)
+      fail($sformatf("sram_part: pixels 90 and 91 ended %0d of 4 frames halved", halved_seen));
+  endtask
+
+  // the initializer's length in functional mode, then a reset asserted and released in test_mode,
+  // where the synchronizers pass the pin and the registers leave reset two edges earlier
+  task automatic run_test_reset();
+    int functional_length;
+
+    random_ready = 1;
+    gaps = 0;
+    wait_taking();
+    functional_length = init_length;
+    queue_frame(256, 2, 200);
+    wait_drained();
+
+    mid_cycle(3);
+    test_mode = 1'b1;
+    mid_cycle(2);
+    core_reset(CORE_RESET_CYCLES, 64);
+    wait_taking();
+    if (!release_in_test)
+      fail("test_reset: the release was not made in test_mode");
+    $display("test_reset: ev_ready rose %0d cycles after R in functional mode and %0d after the pin in test_mode",
+             functional_length, init_length);
+    if (init_length != functional_length)
+      fail($sformatf("test_reset: in test_mode ev_ready rose %0d cycles after rst_n rose, %0d expected with the synchronizers bypassed",
+                     init_length, functional_length));
+
+    // back to functional mode for one frame
+    mid_cycle(2);
+    test_mode = 1'b0;
+    mid_cycle(4);
+    queue_groups(3, 300, 448);
+    wait_drained();
+    if (frames_received != 1)
+      fail($sformatf("test_reset: %0d frames received after the test_mode reset, 1 expected", frames_received));
+  endtask
+
+  initial begin
+    #3ms;
+    fail("watchdog: the run did not finish in 3 ms");
+    finish_run();
+  end
+
+  initial begin
+    string lengths;
+
+    errors = 0;
+    rng = 32'h2468_ace1;
+    gap_rng = 32'h1357_9bdf;
+    ready_rng = 32'h0f1e_2d3c;
+    test_name = "frames";
+    void'($value$plusargs("test=%s", test_name));
+    model = new;
+    state = IN_RESET;
+    core_edge = 0;
+    last_progress = 0;
+    judged = 0;
+    gaps = 0;
+    random_ready = 0;
+    ready_low = 0;
+    photons = 0;
+    frames_total = 0;
+    halved_seen = 0;
+    result_errors = 0;
+    ev_taken = 0;
+    ev_valid = 1'b0;
+    ev_data = '0;
+    res_ready = 1'b1;
+    test_mode = 1'b0;
+    clear_slice();
+
+    rst_n = 1'b1;
+    #1;
+    rst_n = 1'b0;
+    #(period_ns * 0.5 - 1.0);
+    core_reset(CORE_RESET_CYCLES);
+
+    case (test_name)
+      "frames":     run_frames();
+      "sram_part":  run_sram_part();
+      "test_reset": run_test_reset();
+      default:      fail($sformatf("unknown test %s", test_name));
+    endcase
+
+    lengths = "";
+    foreach (init_lengths[i])
+      lengths = {lengths, $sformatf(" R+%0d", init_lengths[i])};
+    $display("run %s: %0d photons, %0d frames received, ev_ready first high at%s, %0d clk_core cycles",
+             test_name, photons, frames_total, lengths, core_edge);
+    finish_run();
+  end
+
+endmodule
diff -ruN a/tb/edh_tb.sv b/tb/edh_tb.sv
--- a/tb/edh_tb.sv	2026-12-24 05:29:40.849064882 +0000
+++ b/tb/edh_tb.sv	2026-12-24 05:29:40.855943600 +0000
@@ -276,6 +276,7 @@
       "lane_order":   lane_order_gate(frame, gate);
       "mask":         mask_gate(frame, gate);
       "guard":        guard_gate(frame, gate);
+      "sram_part":    sram_part_gate(frame, gate);
       default:        stream_mixed(40 + random_below(30));
     endcase
   endfunction
@@ -726,6 +727,22 @@
     end
   endfunction
 
+  // a halving in bin 4 (local pixel 90) or bin 3 (local pixel 91) must also rewrite the counts of
+  // bin 1 in SRAM part 2, and fillers put the pixels' reads on the SRAM
+  int sram_part_halved;
+
+  function automatic void sram_part_gate(int frame, int gate);
+    for (int lane = 0; lane < 4; lane++) begin
+      stream_for_slice(lane, 20);
+      for (int i = 0; i < 15; i++) begin
+        push_photon(lane, pixel_of(lane, 90), (i < 3) ? 768 : 2300);
+        push_photon(lane, pixel_of(lane, 91), (i < 3) ? 768 : 1800);
+        for (int filler = 0; filler < 3; filler++)
+          push_photon(lane, pixel_of(lane, 200 + random_below(300)), random_below(4096));
+      end
+    end
+  endfunction
+
   // words that follow a lane's end-of-gate word
   function automatic void after_gate(int frame, int gate);
     if (test_name == "config" && frame == 0 && gate == 7)
@@ -830,6 +847,9 @@
     if (test_name == "mask" && mask_watched[index] && word[48] == mask_expected(index))
       fail($sformatf("mask: pixel %0d in frame %0d has active %0b, expected %0b", index, frames_received, word[48], !mask_expected(index)));
 
+    if (test_name == "sram_part" && (index >> 2) inside {90, 91} && word[49])
+      sram_part_halved++;
+
     if (index == 0)
       first_transfer_half = half_cycle;
     if (index == FRAME_WORDS - 1) begin
@@ -1610,6 +1630,20 @@
       fail($sformatf("guard: the lanes took at most %0d photons in consecutive cycles, not the full rate", streak));
   endtask
 
+  // two frames on the reset settings, eight gates each
+  task automatic run_sram_part();
+    test_name = "sram_part";
+    strict_shots = 1;
+    lanes_gapped = 0;
+    sram_part_halved = 0;
+    for (int p = 0; p < NUM_PIXELS; p++)
+      directed_center[p] = -1;
+    wait_frames(2);
+    $display("sram_part: %0d of 16 results of pixels 90 and 91 halved", sram_part_halved);
+    if (sram_part_halved != 16)
+      fail($sformatf("sram_part: %0d of the 16 results of local pixels 90 and 91 show a halving", sram_part_halved));
+  endtask
+
   // the runs named in +then, each after both resets
   task automatic run_chain(string names);
     int first;
@@ -1621,6 +1655,13 @@
         continue;
       name = names.substr(first, i - 1);
       first = i + 1;
+      if (name == "sram_part") begin
+        mid_cycle(1);
+        both_reset();
+        run_sram_part();
+        report_run();
+        continue;
+      end
       if (name != "mask" && name != "guard") begin
         fail($sformatf("unknown test %s after %s", name, test_name));
         return;
@@ -1737,6 +1778,7 @@
       "lane_order":   run_lane_order();
       "mask":         run_mask();
       "guard":        run_guard();
+      "sram_part":    run_sram_part();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/edh_top_reset_tb.sv b/tb/edh_top_reset_tb.sv
--- a/tb/edh_top_reset_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/edh_top_reset_tb.sv	2026-12-24 05:43:06.310808878 +0000
@@ -0,0 +1,308 @@
+`timescale 1ns/1ps
+
+module edh_top_reset_tb;
+
+  localparam real PT_PERIOD_NS      = 10.0;
+  localparam int  CORE_RESET_CYCLES = 8;
+  localparam int  PT_RESET_EDGES    = 3;
+  localparam int  SYNC_STAGES       = 2;
+  localparam int  RELEASE_EDGE      = 2;
+  localparam int  READY_LIMIT       = 12;
+
+  string test_name;
+  real   period_ns;
+
+  logic         clk_core;
+  logic         clk_pt;
+  logic         rst_n;
+  logic         rst_pt_n;
+  logic [3:0]   ev_ready;
+  logic [73:0]  pt_in;
+  logic [73:0]  pt_out;
+  logic         host_valid;
+  logic [63:0]  host_data;
+  logic         shot_fire;
+  logic         shot_gate;
+  logic         shot_group;
+  logic         shot_frame;
+  logic         phase_half;
+  logic         phase_qtr;
+  logic         test_mode;
+  logic [19:0]  scan_out;
+
+  edh_top dut (
+    .clk_core   (clk_core),
+    .rst_n      (rst_n),
+    .ev_valid   (4'b0000),
+    .ev_data    (104'd0),
+    .ev_ready   (ev_ready),
+    .clk_pt     (clk_pt),
+    .rst_pt_n   (rst_pt_n),
+    .pt_in      (pt_in),
+    .pt_out     (pt_out),
+    .host_valid (host_valid),
+    .host_data  (host_data),
+    .host_ready (1'b1),
+    .shot_fire  (shot_fire),
+    .shot_gate  (shot_gate),
+    .shot_group (shot_group),
+    .shot_frame (shot_frame),
+    .shot_sync  (1'b0),
+    .phase_half (phase_half),
+    .phase_qtr  (phase_qtr),
+    .scan_en    (1'b0),
+    .test_mode  (test_mode),
+    .scan_in    (20'd0),
+    .scan_out   (scan_out)
+  );
+
+  // clocks
+  initial begin
+    clk_core = 1'b0;
+    period_ns = 8.0;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever #(period_ns / 2.0) clk_core = ~clk_core;
+  end
+
+  initial begin
+    clk_pt = 1'b0;
+    #1.7;
+    forever #(PT_PERIOD_NS / 2.0) clk_pt = ~clk_pt;
+  end
+
+  // errors and end of run
+  int    errors;
+  string first_error;
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors == 1)
+      first_error = message;
+    if (errors <= 12)
+      $display("ERROR at %0t ps: %s", $time, message);
+  endfunction
+
+  task automatic finish_run();
+    if (errors > 0) begin
+      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
+      $fatal(1, "edh_top_reset_tb: %0d errors", errors);
+    end
+    $display("BENCH PASS");
+    $finish;
+  endtask
+
+  // monitor state, with outputs judged in reset from the second reset on
+  bit     judged;
+  bit     release_in_test;
+  bit     phases_judged;
+  bit     pt_checking;
+  longint core_edge;
+  int     release_edges;
+  int     ready_edge;
+
+  function automatic bit outputs_low();
+    return {ev_ready, host_valid, shot_fire, shot_gate, shot_group, shot_frame, phase_half, phase_qtr} === '0;
+  endfunction
+
+  function automatic string output_text();
+    return $sformatf("ev_ready %b host_valid %b shot %b%b%b%b phase_half %b phase_qtr %b", ev_ready, host_valid,
+                     shot_fire, shot_gate, shot_group, shot_frame, phase_half, phase_qtr);
+  endfunction
+
+  always @(posedge clk_core) begin
+    core_edge++;
+
+    if (!rst_n) begin
+      release_edges = 0;
+      if (judged && !outputs_low())
+        fail($sformatf("%s while rst_n is low", output_text()));
+    end else begin
+      release_edges++;
+
+      // the frame stays closed, so the lanes are ready from their first high edge on
+      if (ready_edge == 0) begin
+        if (ev_ready !== 4'b0000) begin
+          ready_edge = release_edges;
+          if (ev_ready !== 4'b1111)
+            fail($sformatf("ev_ready %b at the first edge that raised it, %0d after rst_n rose", ev_ready, release_edges));
+        end else if (release_edges >= READY_LIMIT) begin
+          ready_edge = -1;
+          fail($sformatf("ev_ready still low %0d edges after rst_n rose", release_edges));
+        end
+      end else if (ready_edge > 0 && ev_ready !== 4'b1111) begin
+        fail($sformatf("ev_ready %b %0d edges after rst_n rose, high expected while the frame is closed", ev_ready, release_edges));
+      end
+
+      // no frame starts with shot_sync low
+      if ({host_valid, shot_fire, shot_gate, shot_group, shot_frame} !== 5'b00000)
+        fail($sformatf("host_valid %b shot %b%b%b%b with no frame started", host_valid, shot_fire, shot_gate, shot_group, shot_frame));
+
+      // phases after a functional release, first high at R+2 and R+4
+      if (phases_judged && (phase_half !== (release_edges >= RELEASE_EDGE + 2 && (release_edges - RELEASE_EDGE) % 2 == 0) ||
+                            phase_qtr !== (release_edges >= RELEASE_EDGE + 4 && (release_edges - RELEASE_EDGE) % 4 == 0)))
+        fail($sformatf("phase_half %b phase_qtr %b at edge R+%0d", phase_half, phase_qtr, release_edges - RELEASE_EDGE));
+    end
+
+    if (errors >= 12)
+      finish_run();
+  end
+
+  always @(negedge rst_n) begin
+    #0.5;
+    if (judged && !outputs_low())
+      fail($sformatf("%s 0.5 ns after rst_n fell", output_text()));
+  end
+
+  always @(posedge rst_n) begin
+    release_in_test = test_mode;
+    phases_judged = !test_mode;
+  end
+
+  always @(posedge test_mode)
+    phases_judged = 0;
+
+  // pass-through reference, whose synchronizer test_mode bypasses
+  logic [1:0]  pt_sync;
+  logic [73:0] pt_stage [3];
+  int unsigned pt_rng;
+
+  always @(posedge clk_pt or negedge rst_pt_n) begin
+    if (!rst_pt_n) begin
+      pt_sync <= 2'b00;
+      pt_stage[0] <= '0;
+      pt_stage[1] <= '0;
+      pt_stage[2] <= '0;
+    end else begin
+      pt_sync <= {pt_sync[0], 1'b1};
+      if (test_mode || pt_sync[1]) begin
+        pt_stage[0] <= pt_in;
+        pt_stage[1] <= pt_stage[0];
+        pt_stage[2] <= pt_stage[1];
+      end
+    end
+  end
+
+  always @(posedge clk_pt) begin
+    if (pt_checking && pt_out !== pt_stage[2])
+      fail($sformatf("pt_out %h, expected %h (test_mode %b)", pt_out, pt_stage[2], test_mode));
+  end
+
+  always @(negedge clk_pt) begin
+    pt_rng = pt_rng * 1103515245 + 12345;
+    pt_in <= {pt_rng[15:6], pt_rng, ~pt_rng};
+  end
+
+  always @(negedge rst_pt_n) begin
+    #0.5;
+    if (pt_checking && pt_out !== '0)
+      fail("pt_out not cleared 0.5 ns after rst_pt_n fell");
+  end
+
+  // resets, changed away from the clock edges
+  task automatic mid_cycle(int cycles);
+    repeat (cycles) @(posedge clk_core);
+    #(period_ns * 0.4);
+  endtask
+
+  // three clk_pt edges, so that a fall at any phase holds rst_pt_n for two cycles
+  task automatic pt_reset();
+    rst_pt_n = 1'b0;
+    repeat (PT_RESET_EDGES) @(posedge clk_pt);
+    #(PT_PERIOD_NS * 0.3);
+    rst_pt_n = 1'b1;
+  endtask
+
+  task automatic both_reset(int cycles);
+    rst_n = 1'b0;
+    ready_edge = 0;
+    fork
+      pt_reset();
+    join_none
+    mid_cycle(cycles);
+    rst_n = 1'b1;
+    wait (rst_pt_n === 1'b1);
+  endtask
+
+  task automatic wait_ready();
+    while (ready_edge == 0)
+      @(posedge clk_core);
+  endtask
+
+  // edges from the rise of rst_n to the first high of ev_ready
+  int ready_functional;
+  int ready_test_mode;
+  int ready_after_test;
+
+  task automatic run_test_reset();
+    ready_functional = ready_edge;
+    if (ready_functional != RELEASE_EDGE + 2)
+      fail($sformatf("ev_ready first high %0d edges after rst_n rose, %0d expected (R+2)", ready_functional, RELEASE_EDGE + 2));
+    mid_cycle(20);
+
+    // reset in test_mode, with the design idle
+    test_mode = 1'b1;
+    mid_cycle(8);
+    both_reset(CORE_RESET_CYCLES);
+    wait_ready();
+    ready_test_mode = ready_edge;
+    if (!release_in_test)
+      fail("test_reset: the release was not made in test_mode");
+
+    // the synchronizers pass the pin, so their two stages no longer delay the release
+    if (ready_test_mode != ready_functional - SYNC_STAGES)
+      fail($sformatf("test_reset: in test_mode ev_ready rose %0d edges after rst_n rose, %0d expected with the synchronizers bypassed",
+                     ready_test_mode, ready_functional - SYNC_STAGES));
+    mid_cycle(20);
+
+    // back to mode func
+    test_mode = 1'b0;
+    mid_cycle(8);
+    both_reset(CORE_RESET_CYCLES);
+    wait_ready();
+    ready_after_test = ready_edge;
+    if (ready_after_test != ready_functional)
+      fail($sformatf("test_reset: after test_mode ev_ready rose %0d edges after rst_n rose, %0d at the first reset",
+                     ready_after_test, ready_functional));
+    mid_cycle(20);
+  endtask
+
+  initial begin
+    #20us;
+    fail("watchdog: the run did not finish in 20 us");
+    finish_run();
+  end
+
+  initial begin
+    errors = 0;
+    test_name = "test_reset";
+    void'($value$plusargs("test=%s", test_name));
+    judged = 0;
+    phases_judged = 0;
+    pt_checking = 0;
+    core_edge = 0;
+    release_edges = 0;
+    ready_edge = 0;
+    pt_rng = 32'h5eed_0001;
+    test_mode = 1'b0;
+
+    // both resets fall after time 0, so that the asynchronous clears see an edge, and the first
+    // is held one cycle longer because it does not fall in mid-cycle
+    rst_n = 1'b1;
+    rst_pt_n = 1'b1;
+    #1;
+    both_reset(CORE_RESET_CYCLES + 1);
+    wait_ready();
+    judged = 1;
+    pt_checking = 1;
+
+    case (test_name)
+      "test_reset": run_test_reset();
+      default:      fail($sformatf("unknown test %s", test_name));
+    endcase
+
+    $display("run %s: ev_ready first high %0d, %0d and %0d clk_core edges after rst_n rose (func, test_mode, func), %0d clk_core cycles",
+             test_name, ready_functional, ready_test_mode, ready_after_test, core_edge);
+    finish_run();
+  end
+
+endmodule
