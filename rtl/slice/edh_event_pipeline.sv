module edh_event_pipeline
  import edh_pkg::*;
#(
  parameter int NUM_BINS   = 8,
  parameter int WORD_BITS  = 128,
  parameter int TOTAL_BITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ev_valid,
  input  logic [SEV_BITS-1:0]   ev_data,
  output logic                  ev_ready,
  input  logic                  resume,

  input  logic                  extract_read,
  input  logic [LPIX_BITS-1:0]  extract_address,
  output logic                  frame_drained,
  output logic [WORD_BITS-1:0]  forward_word,
  output logic [TOTAL_BITS-1:0] forward_total,

  output logic                  read_enable,
  output logic [LPIX_BITS-1:0]  read_address,
  input  logic [WORD_BITS-1:0]  read_data,
  output logic                  write_enable,
  output logic [LPIX_BITS-1:0]  write_address,
  output logic [WORD_BITS-1:0]  write_data
);

  localparam int COUNT_BASE = 12 * (NUM_BINS - 1);

  logic                  s0_valid;
  logic [SEV_BITS-1:0]   s0_data;
  logic                  frame_accepted;

  logic                  s1_photon;
  logic                  s1_group;
  logic                  s1_frame;
  logic                  s1_start;
  logic                  s1_read;
  logic [LPIX_BITS-1:0]  s1_pixel;
  logic [11:0]           s1_timestamp;

  logic                  access_photon;
  logic                  access_group;
  logic                  access_frame;
  logic                  access_start;
  logic [LPIX_BITS-1:0]  access_pixel;
  logic [11:0]           access_timestamp;

  logic                  s2_photon;
  logic                  s2_group;
  logic                  s2_frame;
  logic                  s2_start;
  logic [LPIX_BITS-1:0]  s2_pixel;
  logic [11:0]           s2_timestamp;
  logic [WORD_BITS-1:0]  s2_word;
  logic [TOTAL_BITS-1:0] s2_total;

  logic                  s3_photon;
  logic                  s3_group;
  logic                  s3_frame;
  logic                  s3_start;
  logic                  s3_bypass;
  logic [LPIX_BITS-1:0]  s3_pixel;
  logic [11:0]           s3_timestamp;
  logic [WORD_BITS-1:0]  s3_word;
  logic [TOTAL_BITS-1:0] s3_total;
  logic signed [13:0]    s3_timestamp_minus_step;
  logic [12:0]           s3_timestamp_plus_step;

  logic [WORD_BITS-1:0]  s4_word;
  logic [TOTAL_BITS-1:0] s4_total;
  logic [WORD_BITS-1:0]  s4_new_word;
  logic [TOTAL_BITS-1:0] s4_new_total;

  logic                  s5_write;
  logic                  s5_frame;
  logic [LPIX_BITS-1:0]  s5_pixel;
  logic [WORD_BITS-1:0]  s5_word;
  logic [TOTAL_BITS-1:0] s5_total;

  logic                  history1_valid;
  logic [LPIX_BITS-1:0]  history1_pixel;
  logic [WORD_BITS-1:0]  history1_word;
  logic [TOTAL_BITS-1:0] history1_total;
  logic                  history2_valid;
  logic [LPIX_BITS-1:0]  history2_pixel;
  logic [WORD_BITS-1:0]  history2_word;
  logic [TOTAL_BITS-1:0] history2_total;

  logic [11:0]           step;
  logic [11:0]           step_next;

  // S0 event register and ready
  assign frame_accepted = ev_valid && ev_ready && ev_data[2:0] == TYPE_FRAME;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
      s0_valid <= 1'b0;
    end else begin
      if (frame_accepted) begin
        ev_ready <= 1'b0;
      end else if (resume) begin
        ev_ready <= 1'b1;
      end
      s0_valid <= ev_valid && ev_ready;
    end
  end

  always_ff @(posedge clk) begin
    s0_data <= ev_data;
  end

  // S1 read address, other type codes dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_photon <= 1'b0;
      s1_group <= 1'b0;
      s1_frame <= 1'b0;
      s1_start <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_photon <= s0_valid && s0_data[2:0] == TYPE_PHOTON;
      s1_group <= s0_valid && s0_data[2:0] == TYPE_GROUP;
      s1_frame <= s0_valid && s0_data[2:0] == TYPE_FRAME;
      s1_start <= s0_valid && s0_data[2:0] == TYPE_START;
      s1_read <= extract_read || (s0_valid && s0_data[2:0] == TYPE_PHOTON);
    end
  end

  always_ff @(posedge clk) begin
    s1_pixel <= extract_read ? extract_address : s0_data[23:15];
    s1_timestamp <= s0_data[14:3];
  end

  assign read_enable = s1_read;
  assign read_address = s1_pixel;

  // S2 SRAM access cycle, ending in the read-data register at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_photon <= 1'b0;
      access_group <= 1'b0;
      access_frame <= 1'b0;
      access_start <= 1'b0;
      s2_photon <= 1'b0;
      s2_group <= 1'b0;
      s2_frame <= 1'b0;
      s2_start <= 1'b0;
    end else begin
      access_photon <= s1_photon;
      access_group <= s1_group;
      access_frame <= s1_frame;
      access_start <= s1_start;
      s2_photon <= access_photon;
      s2_group <= access_group;
      s2_frame <= access_frame;
      s2_start <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    access_pixel <= s1_pixel;
    access_timestamp <= s1_timestamp;
    s2_pixel <= access_pixel;
    s2_timestamp <= access_timestamp;
    s2_word <= read_data;
  end

  // total of the read word
  always_comb begin
    s2_total = '0;
    for (int k = 0; k < NUM_BINS; k++) begin
      s2_total = s2_total + TOTAL_BITS'(s2_word[COUNT_BASE + 5*k +: 5]);
    end
  end

  // step in force when the S2 event reaches S4
  // a frame-start marker sets it and a frame marker leaves it alone
  always_comb begin
    if (s3_group) begin
      step_next = (step > 12'd1) ? step >> 1 : step;
    end else if (s3_start) begin
      step_next = s3_timestamp;
    end else begin
      step_next = step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= DEFAULT_STEP;
    end else begin
      step <= step_next;
    end
  end

  // S3 forward select, newest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_photon <= 1'b0;
      s3_group <= 1'b0;
      s3_frame <= 1'b0;
      s3_start <= 1'b0;
      s3_bypass <= 1'b0;
    end else begin
      s3_photon <= s2_photon;
      s3_group <= s2_group;
      s3_frame <= s2_frame;
      s3_start <= s2_start;
      s3_bypass <= s2_photon && s3_photon && s2_pixel == s3_pixel;
    end
  end

  always_ff @(posedge clk) begin
    s3_pixel <= s2_pixel;
    s3_timestamp <= s2_timestamp;
    s3_timestamp_minus_step <= $signed({2'b00, s2_timestamp}) - $signed({2'b00, step_next});
    s3_timestamp_plus_step <= {1'b0, s2_timestamp} + {1'b0, step_next};
    if (s5_write && s5_pixel == s2_pixel) begin
      s3_word <= s5_word;
      s3_total <= s5_total;
    end else if (history1_valid && history1_pixel == s2_pixel) begin
      s3_word <= history1_word;
      s3_total <= history1_total;
    end else if (history2_valid && history2_pixel == s2_pixel) begin
      s3_word <= history2_word;
      s3_total <= history2_total;
    end else begin
      s3_word <= s2_word;
      s3_total <= s2_total;
    end
  end

  assign forward_word = s3_word;
  assign forward_total = s3_total;

  // S4 update, with the same-pixel bypass from S5
  assign s4_word = s3_bypass ? s5_word : s3_word;
  assign s4_total = s3_bypass ? s5_total : s3_total;

  edh_pixel_update #(
    .NUM_BINS   (NUM_BINS),
    .WORD_BITS  (WORD_BITS),
    .TOTAL_BITS (TOTAL_BITS)
  ) u_update (
    .word                 (s4_word),
    .total                (s4_total),
    .timestamp            (s3_timestamp),
    .step                 (step),
    .timestamp_minus_step (s3_timestamp_minus_step),
    .timestamp_plus_step  (s3_timestamp_plus_step),
    .new_word             (s4_new_word),
    .new_total            (s4_new_total)
  );

  // S5 write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_write <= 1'b0;
      s5_frame <= 1'b0;
    end else begin
      s5_write <= s3_photon;
      s5_frame <= s3_frame;
    end
  end

  always_ff @(posedge clk) begin
    s5_pixel <= s3_pixel;
    s5_word <= s4_new_word;
    s5_total <= s4_new_total;
  end

  // every bin at least one LSB wide
  always_ff @(posedge clk) begin
    if (rst_n && s5_write) begin
      assert (s5_word[11:0] != 12'd0);
      for (int k = 1; k < NUM_BINS - 1; k++) begin
        assert (s5_word[12*k +: 12] > s5_word[12*(k-1) +: 12]);
      end
    end
  end

  assign write_enable = s5_write;
  assign write_address = s5_pixel;
  assign write_data = s5_word;
  assign frame_drained = s5_frame;

  // write history
  // it shifts every cycle, so its entries are the writes of the events three and four slots
  // ahead, markers and idle slots included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      history1_valid <= s5_write;
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge clk) begin
    history1_pixel <= s5_pixel;
    history1_word <= s5_word;
    history1_total <= s5_total;
    history2_pixel <= history1_pixel;
    history2_word <= history1_word;
    history2_total <= history1_total;
  end

endmodule
