`timescale 1ns/1ps

module edh_tb;

  import edh_pkg::*;
  import edh_model_pkg::*;

  localparam real PT_PERIOD_NS      = 10.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  PT_RESET_CYCLES   = 2;
  localparam int  FRAME_WORDS       = 2048;
  localparam int  QUIET_CYCLES      = 64;
  localparam int  LANE_GAP          = 32;

  string test_name;
  real   period_ns;
  int    seed;

  logic          clk_core;
  logic          clk_pt;
  logic          rst_n;
  logic          rst_pt_n;
  logic [3:0]    ev_valid;
  logic [103:0]  ev_data;
  logic [3:0]    ev_ready;
  logic [73:0]   pt_in;
  logic [73:0]   pt_out;
  logic          host_valid;
  logic [63:0]   host_data;
  logic          host_ready;
  logic          shot_fire;
  logic          shot_gate;
  logic          shot_group;
  logic          shot_frame;
  logic          shot_sync;
  logic          phase_half;
  logic          phase_qtr;
  logic [19:0]   scan_out;

  edh_top dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_ready   (ev_ready),
    .clk_pt     (clk_pt),
    .rst_pt_n   (rst_pt_n),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (host_ready),
    .shot_fire  (shot_fire),
    .shot_gate  (shot_gate),
    .shot_group (shot_group),
    .shot_frame (shot_frame),
    .shot_sync  (shot_sync),
    .phase_half (phase_half),
    .phase_qtr  (phase_qtr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  edh_model model;

  // clocks
  initial begin
    clk_core = 1'b0;
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_pt = 1'b0;
    #1.7;
    forever #(PT_PERIOD_NS / 2.0) clk_pt = ~clk_pt;
  end

  // errors and end of run
  int    errors;
  string first_error;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 12)
      $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  task automatic finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $fatal(1, "edh_tb: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // deterministic stimulus, independent of the simulator's own seeding
  int unsigned rng;

  function automatic int unsigned random_word();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // testbench state
  logic [25:0] tdc [4][$];
  bit          lanes_gapped;
  bit          strict_shots;
  bit          reset_seen;
  bit          started;
  bit          pt_checking;
  longint      core_cycle;
  longint      half_cycle;
  int          release_edges;
  int          no_progress;

  logic        phase_half_last;
  logic        phase_qtr_last;
  int          qtr_spacing;
  logic        host_valid_last;
  logic [63:0] host_data_last;
  logic [3:0]  shots_last;

  // host side
  bit          hold_pending;
  logic [63:0] held_data;
  int          words_received;
  int          frames_received;
  longint      first_transfer_half;
  int          drain_cycles;
  int          drain_cycles_max;
  int          host_word_errors;
  int          directed_center [NUM_PIXELS];

  // gate and shot tracking
  bit          frame_running;
  config_t     shot_config;
  int          shot_index;
  int          shot_since;
  int          frames_started;
  logic        sync_at_edge;
  logic        sync_before;
  logic        shot_fire_last;
  bit          gate_error_seen;
  bit          gate_open;
  bit          gate_pending;
  int          gates_opened;
  int          frame_of_gate;
  int          gate_in_frame;

  // figures and coverage of the intended situations
  longint      frame_end_cycle;
  bit          frame_end_pending;
  int          extract_cycles;
  int          events_per_kcycle;
  longint      window_start;
  int          window_count [4];
  bit          window_armed;
  int          stall_cycles [64];

  event        qtr_seen;

  // lane words against the frame window
  config_t     register_history [32];
  longint      last_lane_word;
  bit          early_word_seen;
  int          lane_wait [4];
  bit          keep_tdc;
  config_t     frame_history [$];

  function automatic int gate_cycles(config_t cfg);
    int period;
    int last;

    period = count_value(cfg[REG_SHOT_PERIOD]);
    last = int'(cfg[REG_GATE_DELAY]) + int'(cfg[REG_GATE_LENGTH]);
    if (last > period)
      last = period;
    return (last > int'(cfg[REG_GATE_DELAY])) ? last - int'(cfg[REG_GATE_DELAY]) : 0;
  endfunction

  function automatic int shots_in_frame(config_t cfg);
    return count_value(cfg[REG_SHOTS]) * count_value(cfg[REG_GROUPS]);
  endfunction

  // stimulus helpers
  function automatic void push_word(int lane, logic [25:0] word);
    tdc[lane].push_back(word);
  endfunction

  function automatic void push_photon(int lane, int pixel, int timestamp);
    if (timestamp < 0)
      timestamp = 0;
    if (timestamp > 4095)
      timestamp = 4095;
    push_word(lane, lane_word(pixel, timestamp, TYPE_PHOTON));
  endfunction

  function automatic int pixel_of(int slice, int local_index);
    return ((local_index & 511) << 2) | (slice & 3);
  endfunction

  // two returns per pixel over a flat background
  function automatic int scene_timestamp(int pixel);
    int draw;
    int first;
    int second;

    draw = random_below(100);
    first = 300 + (pixel * 733) % 3000;
    second = 200 + (pixel * 1931 + 1234) % 3600;
    if (draw < 45)
      return first + random_below(17) - 8;
    if (draw < 70)
      return second + random_below(33) - 16;
    return random_below(4096);
  endfunction

  // lane l carries the pixels of slice l, with short same-pixel runs
  function automatic void stream_for_slice(int lane, int count);
    int local_index;
    int run;

    run = 0;
    local_index = random_below(512);
    for (int i = 0; i < count; i++) begin
      if (run > 0) begin
        run--;
      end else begin
        local_index = random_below(512);
        if (random_below(4) == 0)
          run = 1 + random_below(5);
      end
      push_photon(lane, pixel_of(lane, local_index), scene_timestamp(pixel_of(lane, local_index)));
    end
  endfunction

  // every lane feeds every slice; a pixel stays on lane pixel[3:2]
  function automatic void stream_mixed(int count);
    int pixel;

    for (int i = 0; i < count; i++)
      for (int lane = 0; lane < 4; lane++) begin
        pixel = (random_below(128) << 4) | (lane << 2) | random_below(4);
        push_photon(lane, pixel, scene_timestamp(pixel));
      end
  endfunction

  function automatic void write_config(int address, int value);
    push_word(0, config_word(address, value));
  endfunction

  // photons of one gate window, pushed when the gate opens
  function automatic void fill_gate(int frame, int gate);
    case (test_name)
      "workload":     workload_gate(frame, gate);
      "same_pixel":   same_pixel_gate(frame, gate);
      "timestamps":   timestamp_gate(frame, gate);
      "backpressure": hot_gate(frame, gate);
      "config":       config_gate(frame, gate);
      "reset_stale":  stale_gate(frame, gate);
      "lane_order":   lane_order_gate(frame, gate);
      default:        stream_mixed(40 + random_below(30));
    endcase
  endfunction

  function automatic void workload_gate(int frame, int gate);
    int count;

    count = gate_cycles(shot_config) * 4 - 24;
    if (count < 16)
      count = 16;
    for (int lane = 0; lane < 4; lane++)
      stream_for_slice(lane, count);
    if (frame == 0 && gate == 1) begin
      write_config(REG_SHOT_PERIOD, 420);
      write_config(REG_GATE_DELAY, 4);
      write_config(REG_GATE_LENGTH, 400);
      write_config(REG_SHOTS, 2);
      write_config(REG_GROUPS, 2);
      write_config(REG_INITIAL_STEP, 128);
    end
  endfunction

  // pairs at distances 1 to 6 and runs of one pixel, each lane on its own slice
  function automatic void same_pixel_gate(int frame, int gate);
    int base;
    int target;
    int filler;
    int center;

    for (int lane = 0; lane < 4; lane++) begin
      base = (gate * 37 + frame * 101) % 400;
      for (int i = 0; i < 6; i++)
        push_photon(lane, pixel_of(lane, 500 + i), random_below(4096));
      for (int distance = 1; distance <= 6; distance++) begin
        target = base + distance;
        center = 200 + 600 * distance + random_below(64);
        push_photon(lane, pixel_of(lane, target), center);
        for (int i = 1; i < distance; i++) begin
          filler = 450 + random_below(40);
          push_photon(lane, pixel_of(lane, filler), random_below(4096));
        end
        push_photon(lane, pixel_of(lane, target), center + 3 - random_below(7));
        push_photon(lane, pixel_of(lane, target + 16), center);
        for (int i = 1; i < distance; i++)
          push_photon(lane, pixel_of(lane, target + 32 + i), random_below(4096));
        push_photon(lane, pixel_of(lane, target + 16), random_below(4096));
      end
      target = base + 64;
      for (int i = 0; i < 40; i++)
        push_photon(lane, pixel_of(lane, target), 1500 + random_below(9) - 4);
      for (int i = 0; i < 12; i++)
        push_photon(lane, pixel_of(lane, target + 1), (i % 2) ? 900 : 3100);
      for (int i = 0; i < 8; i++)
        push_photon(lane, pixel_of(lane, target + 2), random_below(4096));
    end
    if (frame == 0 && gate == 2)
      write_config(REG_INITIAL_STEP, 4095);
    if (frame == 1 && gate == 2)
      write_config(REG_INITIAL_STEP, 3);
  endfunction

  // repeated timestamps at the ends and the middle of the range
  localparam int DIRECTED_TIMES = 5;
  localparam int DIRECTED_TIME [DIRECTED_TIMES] = '{0, 4095, 2048, 2047, 1};

  function automatic void timestamp_gate(int frame, int gate);
    int pixel;

    for (int lane = 0; lane < 4; lane++) begin
      for (int repeat_index = 0; repeat_index < 12; repeat_index++)
        for (int which = 0; which < DIRECTED_TIMES; which++) begin
          pixel = pixel_of(lane, 20 + which * 7 + lane);
          push_photon(lane, pixel, DIRECTED_TIME[which]);
          directed_center[pixel] = (DIRECTED_TIME[which] == 1) ? -1 : DIRECTED_TIME[which];
        end
      for (int i = 0; i < 10; i++) begin
        push_photon(lane, pixel_of(lane, 80), (i % 2) ? 1000 : 3000);
        push_photon(lane, pixel_of(lane, 81), (i % 2) ? 0 : 4095);
      end
      stream_for_slice(lane, 30);
    end

    // 29 hits a frame in the middle of each initial bin, one pixel per bin
    // a count that ends between 28 and 31 tells a halving at 31 from one fired early
    for (int lane = 0; lane < 4; lane++)
      for (int bin = 0; bin < NUM_BINS; bin++)
        for (int i = 0; i < ((gate < 5) ? 4 : 3); i++)
          push_photon(lane, pixel_of(lane, 100 + bin), 256 + 512 * bin);

    if (frame == 0 && gate == 1)
      write_config(REG_INITIAL_STEP, 4095);
    if (frame == 1 && gate == 1)
      write_config(REG_INITIAL_STEP, 1);
  endfunction

  // slice 0 takes the photons of all four lanes
  function automatic void hot_gate(int frame, int gate);
    int pixel;

    for (int i = 0; i < 110; i++)
      for (int lane = 0; lane < 4; lane++) begin
        pixel = (random_below(128) << 4) | (lane << 2);
        if (i % 9 == 3)
          pixel = (gate << 4) | (lane << 2);
        push_photon(lane, pixel, scene_timestamp(pixel));
      end
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 5; i++) begin
        pixel = (random_below(128) << 4) | (lane << 2) | (1 + random_below(3));
        push_photon(lane, pixel, scene_timestamp(pixel));
      end
  endfunction

  // register writes, dropped words and a write against the frame end
  function automatic void config_gate(int frame, int gate);
    for (int lane = 0; lane < 4; lane++)
      stream_for_slice(lane, 20);
    if (frame == 0 && gate == 1) begin
      write_config(REG_SHOT_PERIOD, 40);
      write_config(REG_GATE_DELAY, 0);
      write_config(REG_GATE_LENGTH, 50);
      write_config(REG_SHOTS, 3);
      write_config(REG_GROUPS, 1);
      write_config(REG_INITIAL_STEP, 100);
      push_word(0, lane_word(12'h7f0 | REG_SHOTS, 3, TYPE_CONFIG));
      for (int address = 6; address < 16; address++)
        write_config(address, 7);
      for (int lane = 0; lane < 4; lane++)
        for (int kind = 3; kind < 8; kind++)
          push_word(lane, lane_word(random_below(2048), random_below(4096), kind[2:0]));
    end
    // lanes 1 to 3 write registers that lane 0 leaves alone until the next frame
    if ((frame == 0 && gate == 4) || (frame == 1 && gate == 1))
      for (int lane = 1; lane < 4; lane++) begin
        push_word(lane, config_word(REG_SHOTS, 1));
        push_word(lane, config_word(REG_GATE_LENGTH, 5));
        push_word(lane, config_word(REG_INITIAL_STEP, 9));
      end
    if (frame == 0 && gate == 7)
      write_config(REG_SHOT_PERIOD, 48);
    if (frame == 1 && gate == 0) begin
      write_config(REG_GATE_DELAY, 3);
      write_config(REG_GATE_LENGTH, 0);
      write_config(REG_SHOTS, 2);
      write_config(REG_GROUPS, 2);
      write_config(REG_INITIAL_STEP, 4095);
    end
    if (frame == 2 && gate == 0) begin
      write_config(REG_SHOT_PERIOD, 30);
      write_config(REG_GATE_DELAY, 5);
      write_config(REG_GATE_LENGTH, 7);
      write_config(REG_SHOTS, 1);
      write_config(REG_GROUPS, 3);
      write_config(REG_INITIAL_STEP, 1);
    end
  endfunction

  // every lane feeds every slice, pixel p on lane p[3:2]
  function automatic void stream_lane(int lane, int count);
    int pixel;

    for (int i = 0; i < count; i++) begin
      pixel = (random_below(128) << 4) | (lane << 2) | random_below(4);
      push_photon(lane, pixel, scene_timestamp(pixel));
    end
  endfunction

  // lane 2 still streams when the other lanes have ended the gate
  // the first gates after reset queue up behind the initializer, so the gate is the first that finds the lanes idle
  bit stale_armed;
  bit stale_filled;

  function automatic void stale_gate(int frame, int gate);
    if (stale_armed && !stale_filled && gate > 0 && tdc[0].size() + tdc[1].size() + tdc[2].size() + tdc[3].size() == 0) begin
      stale_filled = 1;
      for (int lane = 0; lane < 4; lane++)
        stream_lane(lane, (lane == 2) ? 400 : 20);
    end else begin
      stream_mixed(40 + random_below(30));
    end
  endfunction

  // same-pixel photons on two lanes while slice 1 is hot
  // lanes that fill slice 1 hold the others back, so a held lane has taken its photon of the
  // pair at the port before the free lane takes the other one, in the same gate and at the same step
  int pair_held_lane [NUM_PIXELS];
  int pair_first_lane [NUM_PIXELS];
  longint pair_first_cycle [NUM_PIXELS];
  int pairs_seen;
  int pairs_held_first;

  function automatic void fill_slice(int lane, int slice, int count);
    for (int i = 0; i < count; i++)
      push_photon(lane, pixel_of(slice, 64 + random_below(448)), random_below(4096));
  endfunction

  function automatic void lane_order_gate(int frame, int gate);
    int hot [2];
    int held;
    int free_lane;
    int pair;
    int both;
    int early;
    int late;

    if (gate % 2 == 0) begin
      hot = '{1, 2};
      held = 3;
      free_lane = 0;
    end else begin
      hot = '{0, 1};
      held = 2;
      free_lane = 3;
    end
    pair = pixel_of(0, 1 + 2 * (gate + 8 * frame));
    both = pixel_of(0, 2 + 2 * (gate + 8 * frame));
    early = ((gate + frame) % 2 == 0) ? 100 : 400;
    late = 500 - early;
    pair_held_lane[pair] = held;
    pair_first_lane[pair] = -1;

    // lanes 0 and 3 open with a photon of one pixel, taken in one cycle when both lanes are idle
    push_photon(0, both, 400);
    push_photon(3, both, 100);

    for (int i = 0; i < 2; i++)
      fill_slice(hot[i], 1, 100);
    fill_slice(held, 3, 20);
    fill_slice(held, 1, 1);
    push_photon(held, pair, early);
    fill_slice(held, 3, 10);
    fill_slice(free_lane, 2, 30 + 3 * gate);
    push_photon(free_lane, pair, late);
    fill_slice(free_lane, 2, 10);

    if (frame == 0 && gate == 1)
      write_config(REG_INITIAL_STEP, 64);
  endfunction

  function automatic void note_pair(int lane, logic [25:0] word);
    int pixel;

    pixel = int'(word[25:15]);
    if (word[2:0] != TYPE_PHOTON || pair_held_lane[pixel] < 0 || !model.frame_open)
      return;
    if (pair_first_lane[pixel] < 0) begin
      pair_first_lane[pixel] = lane;
      pair_first_cycle[pixel] = core_cycle;
    end else begin
      pairs_seen++;
      if (pair_first_lane[pixel] == pair_held_lane[pixel] && pair_first_cycle[pixel] < core_cycle)
        pairs_held_first++;
    end
  endfunction

  // words that follow a lane's end-of-gate word
  function automatic void after_gate(int frame, int gate);
    if (test_name == "config" && frame == 0 && gate == 7)
      write_config(REG_SHOT_PERIOD, 20);

    // next frame's photons queued right behind the frame's last end-of-gate word
    if (test_name == "same_pixel" && gate == shots_in_frame(shot_config) - 1)
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 8; i++)
          push_photon(lane, pixel_of(lane, 200 + 3 * i), 300 + 450 * i);
  endfunction

  function automatic void open_gate();
    gates_opened++;
    fill_gate(frame_of_gate, gate_in_frame);
  endfunction

  function automatic void close_gate();
    for (int lane = 0; lane < 4; lane++)
      push_word(lane, lane_word(random_below(2048), random_below(4096), TYPE_EOG));
    after_gate(frame_of_gate, gate_in_frame);
  endfunction

  // lane transfers into the model
  function automatic void lane_transfer(int lane, logic [25:0] word);
    int markers;

    if (tdc[lane].size() > 0)
      void'(tdc[lane].pop_front());

    markers = model.frame_markers;
    if (model.accept(lane, word) && !early_word_seen) begin
      early_word_seen = 1;
      fail($sformatf("lane %0d took a word after its end-of-gate word, before the gate completed", lane));
    end
    no_progress = 0;
    if (word[2:0] == TYPE_PHOTON || word[2:0] == TYPE_EOG)
      last_lane_word = core_cycle;
    if (test_name == "lane_order")
      note_pair(lane, word);

    if (model.frame_markers != markers) begin
      frame_end_cycle = core_cycle;
      frame_end_pending = 1;
    end

    if (word[2:0] == TYPE_PHOTON && window_armed && core_cycle >= window_start && core_cycle < window_start + 1000)
      window_count[lane]++;
  endfunction

  // the frame takes the registers as written by the words taken up to the start edge Q, and the
  // shot monitor sees the first shot_fire two clk_qtr cycles after Q
  function automatic config_t frame_registers();
    return register_history[(core_cycle + 24) % 32];
  endfunction

  // host stream, sampled at each clk_half edge
  function automatic void host_transfer(logic [63:0] word);
    int index;
    logic [63:0] expected;

    index = words_received % FRAME_WORDS;
    no_progress = 0;
    if (word[63:53] != index[10:0])
      fail($sformatf("host word %0d of frame %0d carries pixel %0d", index, frames_received, word[63:53]));

    if (model.host_words.size() == 0) begin
      fail($sformatf("host word for pixel %0d with no frame expected", word[63:53]));
    end else begin
      expected = model.host_words.pop_front();
      if (word !== expected) begin
        host_word_errors++;
        if (host_word_errors <= 6)
          $display("MISMATCH frame %0d pixel %0d: expected bin %0d h%0d a%0d c1 %0d q1 %0d c2 %0d q2 %0d, seen bin %0d h%0d a%0d c1 %0d q1 %0d c2 %0d q2 %0d",
                   frames_received, index,
                   expected[52:50], expected[49], expected[48], expected[47:36], expected[35:24], expected[23:12], expected[11:0],
                   word[52:50], word[49], word[48], word[47:36], word[35:24], word[23:12], word[11:0]);
        fail($sformatf("host word of pixel %0d in frame %0d differs from the model (%h, expected %h)", index, frames_received, word, expected));
      end
    end

    // the step of the third frame is too small to narrow a bin to one LSB
    if (directed_center[index] >= 0 && frames_received < 2) begin
      if (word[47:36] != directed_center[index][11:0] || word[35:24] % 128 != 0 || word[35:24] == 0)
        fail($sformatf("pixel %0d hit only at %0d: first return center %0d confidence %0d, not a bin of width 1", index, directed_center[index], word[47:36], word[35:24]));
    end

    if (index == 0)
      first_transfer_half = half_cycle;
    if (index == FRAME_WORDS - 1) begin
      drain_cycles = int'(half_cycle - first_transfer_half) + 1;
      if (drain_cycles > drain_cycles_max)
        drain_cycles_max = drain_cycles;
      frames_received++;
    end
    words_received++;
  endfunction

  function automatic void half_edge();
    half_cycle++;
    if (hold_pending && (host_valid !== 1'b1 || host_data !== held_data))
      fail("host word dropped or changed while host_ready was low");
    hold_pending = 0;
    if (host_valid === 1'b1) begin
      if (host_ready)
        host_transfer(host_data);
      else begin
        hold_pending = 1;
        held_data = host_data;
      end
    end
  endfunction

  // shot timing against the frame's working configuration, and the TDC lanes
  function automatic void qtr_edge();
    int period;
    int delay;
    int length;
    int per_group;
    int total;
    logic expected_gate;

    if (frame_running)
      shot_since++;

    if ((shot_group || shot_frame) && !shot_fire)
      fail("shot_group or shot_frame high without shot_fire");
    if (shot_fire && shot_fire_last)
      fail("shot_fire high for more than one clk_qtr cycle");

    if (shot_fire) begin
      if (shot_frame) begin
        if (!sync_before)
          fail("frame started in a clk_qtr cycle without shot_sync");
        if (frame_running && shot_index + 1 < shots_in_frame(shot_config))
          fail($sformatf("frame started after %0d of %0d shots", shot_index + 1, shots_in_frame(shot_config)));
        if (model.frame_open)
          fail("frame started before the previous frame's last gate had completed");
        if (core_cycle - 8 - last_lane_word <= QUIET_CYCLES)
          fail($sformatf("frame started %0d clk_core cycles after the last photon or end-of-gate word or the reset release",
                         core_cycle - 8 - last_lane_word));
        shot_config = frame_registers();
        model.start_frame(shot_config);
        frame_history.push_back(shot_config);
        if (frames_started >= 2 && frames_received < frames_started - 1)
          fail($sformatf("frame %0d started before frame %0d was drained", frames_started, frames_started - 2));
        if (!shot_group)
          fail("shot_frame without shot_group");
        frame_running = 1;
        frames_started++;
        shot_index = 0;
      end else begin
        period = count_value(shot_config[REG_SHOT_PERIOD]);
        per_group = count_value(shot_config[REG_SHOTS]);
        if (!frame_running)
          fail("shot_fire outside a frame without shot_frame");
        shot_index++;
        if (shot_index >= shots_in_frame(shot_config))
          fail("more shots than the frame's configuration gives");
        if (strict_shots ? shot_since != period : shot_since < period)
          fail($sformatf("shot %0d fired %0d clk_qtr cycles after the last, period %0d", shot_index, shot_since, period));
        if (shot_group !== (shot_index % per_group == 0))
          fail($sformatf("shot_group is %0b on shot %0d with %0d shots per group", shot_group, shot_index, per_group));
      end
      shot_since = 0;
      gate_error_seen = 0;

      if (gate_open)
        close_gate();
      else if (gate_pending) begin
        open_gate();
        close_gate();
      end
      gate_open = 0;
      gate_pending = 1;
      frame_of_gate = frames_started - 1;
      gate_in_frame = shot_index;
      if (gate_cycles(shot_config) == 0) begin
        open_gate();
        close_gate();
        gate_pending = 0;
      end
    end

    period = count_value(shot_config[REG_SHOT_PERIOD]);
    delay = int'(shot_config[REG_GATE_DELAY]);
    length = int'(shot_config[REG_GATE_LENGTH]);
    total = shots_in_frame(shot_config);

    if (frame_running) begin
      if (strict_shots && !shot_fire && shot_since == period && shot_index + 1 < total)
        fail($sformatf("no shot_fire %0d clk_qtr cycles after shot %0d", period, shot_index));
      expected_gate = (shot_since >= delay) && (shot_since < delay + length) && (shot_since < period);
      if (shot_gate !== expected_gate && !gate_error_seen) begin
        gate_error_seen = 1;
        fail($sformatf("shot_gate %0b at cycle %0d of shot %0d (delay %0d, length %0d, period %0d)", shot_gate, shot_since, shot_index, delay, length, period));
      end
    end else if (shot_gate) begin
      fail("shot_gate high outside a frame");
    end

    if (shot_gate && gate_pending) begin
      open_gate();
      gate_pending = 0;
      gate_open = 1;
    end else if (!shot_gate && gate_open) begin
      close_gate();
      gate_open = 0;
    end

    if (frame_running && shot_index + 1 >= total && shot_since >= period - 1) begin
      frame_running = 0;
      if (gate_open) begin
        close_gate();
        gate_open = 0;
      end
    end

    shot_fire_last = shot_fire;
  endfunction

  // every core cycle
  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 1000000)
      release_edges++;

    // the simulator applies a clear that is already active at time 0 only at the next
    // clock edge, so outputs in the first reset from a random start are not judged
    if (reset_seen && rst_n && release_edges == 12)
      started = 1;

    if (reset_seen) begin
      if ((!rst_n && started) || (rst_n && release_edges <= 3))
        if (ev_ready !== 4'b0000)
          fail($sformatf("ev_ready %b while the core reset or its synchroniser is active", ev_ready));
      // release at edge R, the second after rst_n rises mid-cycle
      if (rst_n && release_edges == 4 && ev_ready !== 4'b1111)
        fail($sformatf("ev_ready %b two edges after the core reset release, expected high from R+1", ev_ready));
      if (rst_n && release_edges >= 3 && release_edges <= 6)
        if (phase_half !== (release_edges == 4 || release_edges == 6) || phase_qtr !== (release_edges == 6))
          fail($sformatf("phase_half %b phase_qtr %b at edge R+%0d after release", phase_half, phase_qtr, release_edges - 2));
      if (!rst_n && started) begin
        if ({phase_half, phase_qtr} !== 2'b00)
          fail("phase outputs high in reset");
        if (host_valid !== 1'b0)
          fail("host_valid high in reset");
        if ({shot_fire, shot_gate, shot_group, shot_frame} !== 4'b0000)
          fail("shot outputs high in reset");
      end
      if (rst_n && release_edges > 10)
        if ($isunknown({ev_ready, host_valid, shot_fire, shot_gate, shot_group, shot_frame, phase_half, phase_qtr}))
          fail("control output unknown after reset");
    end

    if (reset_seen && rst_n && release_edges > 3) begin
      for (int lane = 0; lane < 4; lane++)
        if (ev_valid[lane] && ev_ready[lane])
          lane_transfer(lane, ev_data[26*lane +: 26]);

      if ((ev_valid & ~ev_ready) != 4'b0000 && model.gates_completed < 64)
        stall_cycles[model.gates_completed]++;

      if (frame_end_pending && host_valid === 1'b1) begin
        frame_end_pending = 0;
        if (extract_cycles == 0)
          extract_cycles = int'(core_cycle - frame_end_cycle);
      end

      // phases and the edges at which host and shot outputs may move
      if (release_edges > 12) begin
        if (phase_half === phase_half_last)
          fail("phase_half does not alternate");
        if (phase_qtr && !phase_half)
          fail("phase_qtr high without phase_half");
        if (phase_qtr && qtr_spacing != 4 && qtr_spacing != 0)
          fail($sformatf("phase_qtr high %0d clk_core cycles after the last", qtr_spacing));
        if ((host_valid !== host_valid_last || host_data !== host_data_last) && !phase_half_last)
          fail("host outputs changed away from a clk_half edge");
        if ({shot_fire, shot_gate, shot_group, shot_frame} !== shots_last && !phase_qtr_last)
          fail("shot outputs changed away from a clk_qtr edge");
      end

      // the clk_half and clk_qtr domains have had an edge by R+4
      if (phase_half && release_edges > 10)
        half_edge();
      if (phase_qtr && release_edges > 10) begin
        qtr_edge();
        -> qtr_seen;
      end
    end

    register_history[core_cycle % 32] = model.registers;
    if (!rst_n || release_edges <= 2)
      last_lane_word = core_cycle;

    if (phase_qtr)
      qtr_spacing = 1;
    else if (qtr_spacing != 0)
      qtr_spacing++;
    if (!rst_n)
      qtr_spacing = 0;

    // the sequencer starts at the edge that samples shot_sync and fires at the next
    if (phase_qtr) begin
      sync_before = sync_at_edge;
      sync_at_edge = shot_sync;
    end

    phase_half_last = phase_half;
    phase_qtr_last = phase_qtr;
    host_valid_last = host_valid;
    host_data_last = host_data;
    shots_last = {shot_fire, shot_gate, shot_group, shot_frame};

    no_progress++;
    if (no_progress > 40000) begin
      fail("no lane or host transfer for 40,000 clk_core cycles");
      no_progress = 0;
    end
    if (errors >= 12)
      finish_run();
  end

  // lane drivers
  always @(negedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (ev_valid[lane] && !ev_ready[lane] && tdc[lane].size() > 0) begin
        ev_data[26*lane +: 26] <= tdc[lane][0];
      end else if (tdc[lane].size() > 0 && !(lanes_gapped && lane_wait[lane] < LANE_GAP / 2 && random_below(5) == 0)) begin
        ev_valid[lane] <= 1'b1;
        ev_data[26*lane +: 26] <= tdc[lane][0];
        lane_wait[lane] = 0;
      end else begin
        ev_valid[lane] <= 1'b0;
        // a TDC with words left presents the next within LANE_GAP cycles while ev_ready is high
        if (tdc[lane].size() > 0 && ev_ready[lane] === 1'b1)
          lane_wait[lane]++;
      end
    end
  end

  // pass-through reference: two-stage reset synchroniser and three stages
  logic [1:0]  pt_sync;
  logic [73:0] pt_stage [3];

  always @(posedge clk_pt or negedge rst_pt_n) begin
    if (!rst_pt_n) begin
      pt_sync <= 2'b00;
      pt_stage[0] <= '0;
      pt_stage[1] <= '0;
      pt_stage[2] <= '0;
    end else begin
      pt_sync <= {pt_sync[0], 1'b1};
      if (pt_sync[1]) begin
        pt_stage[0] <= pt_in;
        pt_stage[1] <= pt_stage[0];
        pt_stage[2] <= pt_stage[1];
      end
    end
  end

  always @(posedge clk_pt) begin
    if (pt_checking && pt_out !== pt_stage[2])
      fail($sformatf("pt_out %h, expected %h", pt_out, pt_stage[2]));
  end

  int unsigned pt_rng;

  always @(negedge clk_pt) begin
    pt_rng = pt_rng * 1103515245 + 12345;
    pt_in <= {pt_rng[15:6], pt_rng, ~pt_rng};
  end

  always @(negedge rst_pt_n) begin
    #0.5;
    if (pt_checking && pt_out !== '0)
      fail("pt_out not cleared at once by rst_pt_n");
  end

  always @(negedge rst_n) begin
    #0.5;
    if (reset_seen && (ev_ready !== 4'b0000 || host_valid !== 1'b0))
      fail("ev_ready or host_valid not cleared at once by rst_n");
  end

  // reset sequences, asserted in the middle of a clk_core cycle
  function automatic void core_reset_state();
    model.reset();
    for (int i = 0; i < 32; i++)
      register_history[i] = model.registers;
    if (keep_tdc) begin
      // the TDCs are not reset, and a gate cut by the reset still ends on their lanes
      if (gate_open)
        close_gate();
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        tdc[lane].delete();
        // one photon offered through the reset and into its first cycles
        push_photon(lane, pixel_of(lane, 300 + lane), 1234 + lane);
      end
    end
    for (int lane = 0; lane < 4; lane++)
      lane_wait[lane] = 0;
    frame_history.delete();
    hold_pending = 0;
    words_received = 0;
    frames_received = 0;
    frame_running = 0;
    frames_started = 0;
    shot_index = 0;
    shot_since = 0;
    gate_open = 0;
    gate_pending = 0;
    frame_end_pending = 0;
    shot_fire_last = 0;
    gate_error_seen = 0;
  endfunction

  task automatic core_reset(int cycles, real offset_ns);
    rst_n = 1'b0;
    core_reset_state();
    reset_seen = 1;
    repeat (cycles) @(posedge clk_core);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic pt_reset(int cycles);
    rst_pt_n = 1'b0;
    repeat (cycles) @(posedge clk_pt);
    #(PT_PERIOD_NS * 0.3);
    rst_pt_n = 1'b1;
  endtask

  // a pt reset that runs beside a core reset
  event pt_reset_start;
  bit   pt_reset_busy;

  always begin
    @(pt_reset_start);
    pt_reset_busy = 1;
    pt_reset(PT_RESET_CYCLES);
    pt_reset_busy = 0;
  end

  task automatic both_reset();
    pt_reset_busy = 1;
    -> pt_reset_start;
    core_reset(CORE_RESET_CYCLES, period_ns * 0.5);
    while (pt_reset_busy)
      @(posedge clk_pt);
  endtask

  task automatic mid_cycle(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.5);
  endtask

  // waits
  task automatic wait_frames(int count);
    while (frames_received < count)
      @(posedge clk_core);
  endtask

  task automatic wait_words(int count);
    while (words_received < count)
      @(posedge clk_core);
  endtask

  task automatic wait_gates(int count);
    while (model.gates_completed < count)
      @(posedge clk_core);
  endtask

  task automatic wait_markers(int count);
    while (model.frame_markers < count)
      @(posedge clk_core);
  endtask

  task automatic wait_opened(int count);
    while (gates_opened < count)
      @(posedge clk_core);
  endtask

  // align a reset to cycle k of a clk_qtr period
  task automatic qtr_aligned(int k);
    @(posedge clk_core);
    while (!phase_qtr)
      @(posedge clk_core);
    mid_cycle(k + 1);
  endtask

  // runs
  task automatic run_workload();
    // second gate of the second frame, while the first frame drains
    wait_opened(10);
    window_start = core_cycle + 200;
    window_armed = 1;
    repeat (1300) @(posedge clk_core);
    events_per_kcycle = window_count[0];
    for (int lane = 1; lane < 4; lane++)
      if (window_count[lane] < events_per_kcycle)
        events_per_kcycle = window_count[lane];
    $display("FIGURE events_per_kcycle %0d", events_per_kcycle);
    $display("FIGURE extract_cycles %0d", extract_cycles);
    wait_frames(1);
    $display("FIGURE drain_cycles %0d", drain_cycles);
    wait_frames(2);
    if (events_per_kcycle < 1000)
      fail($sformatf("sustained rate %0d events per 1,000 cycles", events_per_kcycle));
    if (drain_cycles_max > FRAME_WORDS)
      fail($sformatf("a frame took %0d clk_half cycles to drain", drain_cycles_max));
  endtask

  task automatic run_backpressure();
    strict_shots = 0;
    wait_gates(8);
    for (int gate = 3; gate < 8; gate += 4)
      if (stall_cycles[gate] == 0)
        fail($sformatf("no lane was held back during gate %0d", gate));
    wait_frames(2);
  endtask

  // host_ready toggles, with long stretches low in mid-drain
  bit slow_host;

  always @(negedge clk_core) begin
    if (slow_host) begin
      if (words_received % FRAME_WORDS == 500 || words_received % FRAME_WORDS == 1700) begin
        host_ready = 1'b0;
        repeat (2500) @(negedge clk_core);
        host_ready = 1'b1;
        repeat (8) @(negedge clk_core);
      end else begin
        host_ready = (random_below(3) != 0);
      end
    end
  end

  // shot_sync as a pulse of four clk_core cycles every 92
  bit sync_pulses;

  always @(negedge clk_core) begin
    if (sync_pulses) begin
      shot_sync = 1'b0;
      repeat (88) @(negedge clk_core);
      shot_sync = 1'b1;
      repeat (3) @(negedge clk_core);
    end
  end

  task automatic run_slow_host();
    slow_host = 1;
    wait_frames(3);
    slow_host = 0;
    host_ready = 1'b1;
  endtask

  task automatic run_config();
    strict_shots = 1;
    sync_pulses = 1;
    wait_frames(4);
    sync_pulses = 0;
    shot_sync = 1'b1;
  endtask

  // rst_pt_n alone, rst_n alone in mid-gate and in an extraction, then both in mid-gate and in a drain
  task automatic run_reset_core();
    for (int i = 0; i < 12; i++) begin
      repeat (200 + 37 * i) @(posedge clk_core);
      #(i * 0.7);
      pt_reset((i == 5) ? 11 : PT_RESET_CYCLES);
    end
    wait_frames(1);

    wait_opened(gates_opened + 1);
    repeat (20) @(posedge clk_core);
    #(period_ns * 0.3);
    core_reset(20, period_ns * 0.3);
    wait_frames(1);
    wait_markers(2);
    repeat (700) @(posedge clk_core);
    #(period_ns * 0.7);
    core_reset(CORE_RESET_CYCLES, period_ns * 0.7);
    wait_frames(1);

    wait_gates(model.gates_completed + 2);
    repeat (30) @(posedge clk_core);
    #(period_ns * 0.5);
    both_reset();
    wait_frames(1);
    wait_words(FRAME_WORDS + 1000);
    #(period_ns * 0.25);
    both_reset();
    wait_frames(1);
  endtask

  task automatic run_reset_sweep();
    for (int k = 0; k < 4; k++) begin
      wait_markers(1);
      repeat (900) @(posedge clk_core);
      qtr_aligned(k);
      core_reset(CORE_RESET_CYCLES, period_ns * 0.5);
      wait_frames(1);
      wait_words(FRAME_WORDS + 600 + 3 * k);
      qtr_aligned(k);
      core_reset(CORE_RESET_CYCLES, period_ns * 0.5);
    end
    wait_frames(1);
  endtask

  // rst_n alone while lane 2 still holds words of a gate that the other lanes have ended
  task automatic run_reset_stale();
    int stale_words;

    stale_armed = 1;
    while (!stale_filled)
      @(posedge clk_core);
    while (!(model.waiting(0) && model.waiting(1) && model.waiting(3)))
      @(posedge clk_core);
    repeat (3) @(posedge clk_core);
    #(period_ns * 0.4);

    stale_words = tdc[2].size();
    if (model.waiting(2) || tdc[0].size() + tdc[1].size() + tdc[3].size() != 0 || stale_words < 100
        || tdc[2][stale_words - 1][2:0] != TYPE_EOG)
      fail($sformatf("reset_stale: lanes hold %0d, %0d, %0d and %0d words at the reset, not only lane 2 the rest of its gate",
                     tdc[0].size(), tdc[1].size(), tdc[2].size(), tdc[3].size()));
    stale_armed = 0;
    keep_tdc = 1;
    core_reset(CORE_RESET_CYCLES, period_ns * 0.4);
    keep_tdc = 0;

    wait_frames(2);
    $display("reset_stale: lane 2 held %0d words through the reset, %0d lane words dropped while no frame was open",
             stale_words, model.dropped);
    if (model.dropped < stale_words)
      fail($sformatf("reset_stale: %0d words dropped, fewer than the %0d that lane 2 held", model.dropped, stale_words));
  endtask

  // settings written right after reset, during an extraction and at the start edge
  task automatic run_config_first();
    int started;

    write_config(REG_INITIAL_STEP, 300);
    write_config(REG_INITIAL_STEP, 128);
    write_config(REG_SHOTS, 3);
    write_config(REG_GATE_LENGTH, 20);

    wait_markers(1);
    shot_sync = 1'b0;
    repeat (300) @(posedge clk_core);
    if (words_received != 0 || frames_started != 1)
      fail("config_first: the second writes were not made during the first extraction");
    write_config(REG_INITIAL_STEP, 32);
    write_config(REG_SHOTS, 2);

    // one shot_sync sample at edge Q, a gate delay taken at Q and two words taken at Q+1
    wait_words(100);
    started = frames_started;
    @(qtr_seen);
    repeat (3) @(posedge clk_core);
    write_config(REG_GATE_DELAY, 3);
    #1 shot_sync = 1'b1;
    @(posedge clk_core);
    write_config(REG_GATE_DELAY, 6);
    write_config(REG_INITIAL_STEP, 200);
    #1 shot_sync = 1'b0;
    repeat (10) @(posedge clk_core);
    if (frames_started != started + 1)
      fail("config_first: the second frame did not start at the shot_sync sample");
    shot_sync = 1'b1;

    wait_frames(3);
    if (frame_history.size() < 3
        || frame_history[0][REG_INITIAL_STEP] != 128 || frame_history[0][REG_SHOTS] != 3
        || frame_history[0][REG_GATE_LENGTH] != 20 || frame_history[0][REG_GATE_DELAY] != 2
        || frame_history[1][REG_INITIAL_STEP] != 32 || frame_history[1][REG_SHOTS] != 2
        || frame_history[1][REG_GATE_DELAY] != 3
        || frame_history[2][REG_INITIAL_STEP] != 200 || frame_history[2][REG_GATE_DELAY] != 6)
      fail("config_first: the frames did not start on the settings written before them");
  endtask

  task automatic run_lane_order();
    wait_frames(2);
    $display("lane_order: %0d of %0d pairs had the held lane's photon taken first", pairs_held_first, pairs_seen);
    if (pairs_seen < 16 || pairs_held_first * 2 < pairs_seen)
      fail($sformatf("lane_order: %0d of %0d pairs taken with the held lane first", pairs_held_first, pairs_seen));
  endtask

  initial begin
    #5ms;
    fail("watchdog: the run did not finish in 5 ms");
    finish_run();
  end

  // stimulus and checks
  initial begin
    errors = 0;
    rng = 32'h1234_5678;
    pt_rng = 32'h0bad_cafe;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng ^= seed * 32'h9e37_79b9;
    if (rng == 0)
      rng = 1;

    model = new;
    for (int p = 0; p < NUM_PIXELS; p++)
      directed_center[p] = -1;
    for (int i = 0; i < 64; i++)
      stall_cycles[i] = 0;
    for (int p = 0; p < NUM_PIXELS; p++) begin
      pair_held_lane[p] = -1;
      pair_first_lane[p] = -1;
    end
    pairs_seen = 0;
    pairs_held_first = 0;
    for (int lane = 0; lane < 4; lane++) begin
      tdc[lane].delete();
      window_count[lane] = 0;
      lane_wait[lane] = 0;
    end
    early_word_seen = 0;
    keep_tdc = 0;
    stale_armed = 0;
    stale_filled = 0;
    last_lane_word = 0;
    ev_valid = 4'b0000;
    ev_data = '0;
    host_ready = 1'b1;
    shot_sync = 1'b1;
    pt_in = '0;
    slow_host = 0;
    sync_pulses = 0;
    pt_reset_busy = 0;
    lanes_gapped = 0;
    strict_shots = 1;
    reset_seen = 0;
    started = 0;
    pt_checking = 0;
    core_cycle = 0;
    half_cycle = 0;
    release_edges = 0;
    no_progress = 0;
    qtr_spacing = 0;
    drain_cycles = 0;
    drain_cycles_max = 0;
    extract_cycles = 0;
    window_armed = 0;
    gates_opened = 0;
    host_word_errors = 0;
    sync_at_edge = 0;
    sync_before = 0;

    // assert both resets after time 0, so that the asynchronous clears see an edge
    // before the first clock edge meets the random start state
    rst_n = 1'b1;
    rst_pt_n = 1'b1;
    #1;
    rst_n = 1'b0;
    rst_pt_n = 1'b0;
    #(period_ns * 0.5 - 1.0);

    if (test_name == "slow_host" || test_name == "reset_sweep" || test_name == "reset_random")
      lanes_gapped = 1;

    both_reset();
    pt_checking = 1;

    case (test_name)
      "workload":     run_workload();
      "same_pixel":   wait_frames(3);
      "timestamps":   wait_frames(3);
      "backpressure": run_backpressure();
      "slow_host":    run_slow_host();
      "config":       run_config();
      "reset_core":   run_reset_core();
      "reset_random": wait_frames(2);
      "reset_sweep":  run_reset_sweep();
      "reset_stale":  run_reset_stale();
      "config_first": run_config_first();
      "lane_order":   run_lane_order();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d photons, %0d words dropped, %0d group and %0d frame markers, %0d frames drained, %0d clk_core cycles",
             test_name, model.photons, model.dropped, model.group_markers, model.frame_markers, frames_received, core_cycle);
    finish_run();
  end

endmodule
