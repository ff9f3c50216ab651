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
  logic [3:0]           in_route;
  logic [KIND_BITS-1:0] in_kind;
  logic [DATA_BITS-1:0] in_data;
  logic                 push;
  logic                 head_valid;
  logic                 advance;
  logic                 spare_valid;
  logic                 spare_valid_next;
  logic [KIND_BITS-1:0] head_kind;
  logic [KIND_BITS-1:0] spare_kind;
  logic [DATA_BITS-1:0] head_data;
  logic [DATA_BITS-1:0] spare_data;

  // type decode, other codes are taken and dropped
  assign word_pixel  = ev_data[LANE_BITS-1 -: PIX_BITS];
  assign word_time   = ev_data[TYPE_BITS +: TS_BITS];
  assign word_photon = ev_data[TYPE_BITS-1:0] == TYPE_PHOTON;
  assign word_eog    = ev_data[TYPE_BITS-1:0] == TYPE_EOG;
  assign word_config = CONFIG_LANE && (ev_data[TYPE_BITS-1:0] == TYPE_CONFIG);
  assign push        = ev_valid && ev_ready && (word_photon || word_eog || word_config);

  // a photon carries its fifo as a one-hot route, and a configuration word keeps its address in the local pixel field
  assign in_route = word_photon ? (4'b0001 << word_pixel[1:0]) : 4'b0000;
  assign in_data  = {word_config ? LPIX_BITS'(word_pixel[3:0]) : word_pixel[PIX_BITS-1:2], word_time};

  // two-entry skid
  // the head kind bits are zero while the head is empty, so they need no valid bit
  assign head_valid       = |head_kind;
  assign advance          = !head_valid || head_take;
  assign spare_valid_next = advance ? (spare_valid && push) : (spare_valid || push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_kind   <= '0;
      spare_valid <= 1'b0;
      ev_ready    <= 1'b0;
    end else begin
      if (advance && spare_valid) begin
        head_kind <= spare_kind;
      end else if (advance) begin
        head_kind <= push ? in_kind : '0;
      end
      spare_valid <= spare_valid_next;
      ev_ready    <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
    if (push && (spare_valid || !advance)) begin
      spare_kind <= in_kind;
      spare_data <= in_data;
    end
  end

  assign head_route = head_kind[KIND_BITS-1 -: 4];
  assign head_eog   = head_kind[KIND_BITS-5];

  // only lane 0 holds a configuration bit
  if (CONFIG_LANE) begin : g_config
    assign in_kind     = {in_route, word_eog, word_config};
    assign head_config = head_kind[0];
  end else begin : g_plain
    assign in_kind     = {in_route, word_eog};
    assign head_config = 1'b0;
  end

  assign head_local = head_data[DATA_BITS-1:TS_BITS];
  assign head_time  = head_data[TS_BITS-1:0];

endmodule
