package edh_model_pkg;

  import edh_pkg::*;

  localparam int NUM_BINS   = 8;
  localparam int NUM_LANES  = 4;
  localparam int NUM_PIXELS = 2048;
  localparam int NUM_REGS   = 6;

  // configuration register addresses
  localparam int REG_SHOT_PERIOD  = 0;
  localparam int REG_GATE_DELAY   = 1;
  localparam int REG_GATE_LENGTH  = 2;
  localparam int REG_SHOTS        = 3;
  localparam int REG_GROUPS       = 4;
  localparam int REG_INITIAL_STEP = 5;

  typedef logic [NUM_REGS-1:0][11:0] config_t;

  function automatic config_t reset_config();
    config_t regs;
    regs[REG_SHOT_PERIOD]  = 12'd64;
    regs[REG_GATE_DELAY]   = 12'd2;
    regs[REG_GATE_LENGTH]  = 12'd32;
    regs[REG_SHOTS]        = 12'd4;
    regs[REG_GROUPS]       = 12'd2;
    regs[REG_INITIAL_STEP] = DEFAULT_STEP;
    return regs;
  endfunction

  // zero stands for 4096 in the period and count registers
  function automatic int count_value(logic [11:0] value);
    return (value == 0) ? 4096 : int'(value);
  endfunction

  function automatic logic [25:0] lane_word(int pixel, int timestamp, logic [2:0] kind);
    logic [25:0] word;
    word[25:15] = pixel[10:0];
    word[14:3]  = timestamp[11:0];
    word[2:0]   = kind;
    return word;
  endfunction

  function automatic logic [25:0] config_word(int address, int value);
    return lane_word(address & 15, value, TYPE_CONFIG);
  endfunction

  class edh_model;

    int bound [NUM_PIXELS][NUM_BINS-1];
    int count [NUM_PIXELS][NUM_BINS];
    bit halved [NUM_PIXELS];
    int step;

    config_t registers;
    config_t working;
    bit frame_open;
    int gates_in_frame;
    logic [25:0] pending [NUM_LANES][$];

    // predictions read by the testbench
    logic [63:0] host_words [$];
    int photons;
    int dropped;
    int gates_completed;
    int group_markers;
    int frame_markers;
    int frame_starts;

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < NUM_PIXELS; p++)
        init_pixel(p);
      step = int'(DEFAULT_STEP);
      registers = reset_config();
      working = registers;
      frame_open = 0;
      gates_in_frame = 0;
      for (int lane = 0; lane < NUM_LANES; lane++)
        pending[lane].delete();
      host_words.delete();
      photons = 0;
      dropped = 0;
      gates_completed = 0;
      group_markers = 0;
      frame_markers = 0;
      frame_starts = 0;
    endfunction

    function void init_pixel(int p);
      for (int k = 0; k < NUM_BINS - 1; k++)
        bound[p][k] = ((k + 1) * 4096) / NUM_BINS;
      for (int k = 0; k < NUM_BINS; k++)
        count[p][k] = 0;
      halved[p] = 0;
    endfunction

    function int lower(int p, int k);
      return (k == 0) ? 0 : bound[p][k-1];
    endfunction

    function int upper(int p, int k);
      return (k == NUM_BINS - 1) ? 4096 : bound[p][k];
    endfunction

    // update rule for one photon at the given step
    function void apply_photon(int p, int t, int s);
      int k;
      int total;

      k = 0;
      for (int j = 0; j < NUM_BINS - 1; j++)
        if (bound[p][j] <= t)
          k++;

      if (count[p][k] == 31) begin
        for (int j = 0; j < NUM_BINS; j++)
          count[p][j] = count[p][j] >> 1;
        halved[p] = 1;
      end
      count[p][k]++;

      total = 0;
      for (int j = 0; j < NUM_BINS; j++)
        total += count[p][j];

      if (count[p][k] * NUM_BINS > total) begin
        if (k > 0)
          bound[p][k-1] = (bound[p][k-1] + s < t) ? bound[p][k-1] + s : t;
        if (k < NUM_BINS - 1)
          bound[p][k] = (bound[p][k] - s > t + 1) ? bound[p][k] - s : t + 1;
      end
    endfunction

    function int width(int p, int k);
      return upper(p, k) - lower(p, k);
    endfunction

    function int center(int p, int k);
      return lower(p, k) + (width(p, k) >> 1);
    endfunction

    function int confidence(int p, int k);
      if (width(p, k) <= 0)
        return 4095;
      return (count[p][k] << 7) / width(p, k);
    endfunction

    // result of one pixel, host format with the global index
    function logic [63:0] result_word(int p);
      int first;
      int second;
      int total;
      logic [63:0] word;

      first = 0;
      for (int k = 1; k < NUM_BINS; k++)
        if (width(p, k) < width(p, first))
          first = k;

      second = -1;
      for (int k = 0; k < NUM_BINS; k++)
        if ((k > first + 1 || k < first - 1) && (second < 0 || width(p, k) < width(p, second)))
          second = k;

      total = 0;
      for (int k = 0; k < NUM_BINS; k++)
        total += count[p][k];

      word[63:53] = p[10:0];
      word[52:50] = first[2:0];
      word[49]    = halved[p];
      word[48]    = (total != 0);
      word[47:36] = center(p, first) & 12'hfff;
      word[35:24] = confidence(p, first) & 12'hfff;
      word[23:12] = center(p, second) & 12'hfff;
      word[11:0]  = confidence(p, second) & 12'hfff;
      return word;
    endfunction

    function void photon(int p, int t);
      apply_photon(p, t, step);
      photons++;
    endfunction

    function void group_marker();
      if (step > 1)
        step = step >> 1;
      group_markers++;
    endfunction

    // every slice extracts and writes the initial words back, the step stays
    function void frame_marker();
      for (int p = 0; p < NUM_PIXELS; p++)
        host_words.push_back(result_word(p));
      for (int p = 0; p < NUM_PIXELS; p++)
        init_pixel(p);
      frame_open = 0;
      frame_markers++;
    endfunction

    // frame start: the working copy loads and the start marker sets the step
    function void start_frame(config_t frame_registers);
      working = frame_registers;
      step = int'(working[REG_INITIAL_STEP]);
      gates_in_frame = 0;
      frame_open = 1;
      frame_starts++;
    endfunction

    function int gates_per_frame();
      return count_value(working[REG_SHOTS]) * count_value(working[REG_GROUPS]);
    endfunction

    function void complete_gate();
      gates_completed++;
      gates_in_frame++;
      if (gates_in_frame == gates_per_frame())
        frame_marker();
      else if (gates_in_frame % count_value(working[REG_SHOTS]) == 0)
        group_marker();
    endfunction

    function bit waiting(int lane);
      return pending[lane].size() > 0;
    endfunction

    function void consume(int lane, logic [25:0] word);
      int address;

      case (word[2:0])
        TYPE_PHOTON:
          if (frame_open)
            photon(int'(word[25:15]), int'(word[14:3]));
          else
            dropped++;
        TYPE_EOG:
          if (frame_open)
            pending[lane].push_back(word);
          else
            dropped++;
        TYPE_CONFIG:
          if (lane == 0) begin
            address = int'(word[18:15]);
            if (address < NUM_REGS)
              registers[address] = word[14:3];
          end
        default: ;
      endcase
    endfunction

    // words in port acceptance order: by cycle, then by lane, lowest first
    // returns 1 for a word taken behind the lane's own end-of-gate word, which then waits for the gate
    function bit accept(int lane, logic [25:0] word);
      bit early;
      bit all_ended;

      early = waiting(lane);
      if (early)
        pending[lane].push_back(word);
      else
        consume(lane, word);

      forever begin
        all_ended = 1;
        for (int l = 0; l < NUM_LANES; l++)
          if (!waiting(l))
            all_ended = 0;
        if (!all_ended)
          break;

        for (int l = 0; l < NUM_LANES; l++)
          void'(pending[l].pop_front());
        complete_gate();

        for (int l = 0; l < NUM_LANES; l++)
          while (pending[l].size() > 0 && (pending[l][0][2:0] != TYPE_EOG || !frame_open))
            consume(l, pending[l].pop_front());
      end
      return early;
    endfunction

  endclass

endpackage
