module edh_lane_input
  import edh_pkg::*;
#(
  parameter bit CONFIG_LANE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ev_valid,
  input  logic [LANE_BITS-1:0] ev_data,
  output logic                 ev_ready,
  input  logic                 frame_open,
  input  logic                 fifo_room,
  output logic                 event_taken,
  output logic [3:0]           head_route,
  output logic                 head_eog,
  output logic                 head_config,
  output logic [LPIX_BITS-1:0] head_local,
  output logic [TS_BITS-1:0]   head_time,
  input  logic                 head_take
);

  localparam int KIND_BITS = CONFIG_LANE ? 6 : 5;
  localparam int DATA_BITS = LPIX_BITS + TS_BITS;

  logic [PIX_BITS-1:0]  word_pixel;
  logic [TS_BITS-1:0]   word_time;
  logic                 word_photon;
  logic                 word_eog;
  logic                 word_config;
  logic                 taken;
  logic                 keep_photon;
  logic                 keep_eog;
  logic                 push;
  logic                 hold;
  logic [3:0]           in_route;
  logic [KIND_BITS-1:0] in_kind;
  logic [DATA_BITS-1:0] in_data;
  logic [KIND_BITS-1:0] head_kind;
  logic [DATA_BITS-1:0] head_data;

  // type decode, other codes are taken and dropped
  assign word_pixel  = ev_data[LANE_BITS-1 -: PIX_BITS];
  assign word_time   = ev_data[TYPE_BITS +: TS_BITS];
  assign word_photon = ev_data[TYPE_BITS-1:0] == TYPE_PHOTON;
  assign word_eog    = ev_data[TYPE_BITS-1:0] == TYPE_EOG;
  assign word_config = CONFIG_LANE && (ev_data[TYPE_BITS-1:0] == TYPE_CONFIG);
  assign taken       = ev_valid && ev_ready;
  assign event_taken = taken && (word_photon || word_eog);

  // photons and end-of-gate words taken while the frame is closed go no further
  assign keep_photon = taken && word_photon && frame_open;
  assign keep_eog    = taken && word_eog && frame_open;
  assign push        = keep_photon || keep_eog || (taken && word_config);

  // a photon carries its fifo as a one-hot route, and a configuration word keeps its address in the local pixel field
  assign in_route = keep_photon ? (4'b0001 << word_pixel[1:0]) : 4'b0000;
  assign in_data  = {word_config ? LPIX_BITS'(word_pixel[3:0]) : word_pixel[PIX_BITS-1:2], word_time};

  // head register
  // photons and configuration words stay one cycle, and an end-of-gate word stays until its gate
  // completes, with ev_ready low from the edge that took it
  assign hold = head_eog && !head_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_kind <= '0;
      ev_ready  <= 1'b0;
    end else begin
      if (push) begin
        head_kind <= in_kind;
      end else if (!hold) begin
        head_kind <= '0;
      end
      ev_ready <= fifo_room && !keep_eog && !head_eog;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      head_data <= in_data;
    end
  end

  // nothing arrives behind a waiting end-of-gate word
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (!hold);
    end
  end

  assign head_route = head_kind[KIND_BITS-1 -: 4];
  assign head_eog   = head_kind[KIND_BITS-5];

  // only lane 0 holds a configuration bit
  if (CONFIG_LANE) begin : g_config
    assign in_kind     = {in_route, keep_eog, word_config};
    assign head_config = head_kind[0];
  end else begin : g_plain
    assign in_kind     = {in_route, keep_eog};
    assign head_config = 1'b0;
  end

  assign head_local = head_data[DATA_BITS-1:TS_BITS];
  assign head_time  = head_data[TS_BITS-1:0];

endmodule
