module edh_peak_extractor
  import edh_pkg::*;
#(
  parameter int NUM_BINS    = 8,
  parameter int WORD_BITS   = 128,
  parameter int TOTAL_BITS  = 8,
  parameter int QUEUE_DEPTH = 8,
  parameter int RESULT_BITS = 53
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [WORD_BITS-1:0]   word,
  input  logic [TOTAL_BITS-1:0]  total,
  input  logic                   taken,

  output logic                   read,
  output logic [LPIX_BITS-1:0]   read_address,
  output logic                   write_enable,
  output logic [LPIX_BITS-1:0]   write_address,
  output logic                   push,
  output logic [RESULT_BITS-1:0] push_data,
  output logic                   done
);

  localparam int BOUNDS     = NUM_BINS - 1;
  localparam int COUNT_BASE = 12 * BOUNDS;
  localparam int HALVED_BIT = COUNT_BASE + 5 * NUM_BINS;
  localparam int PAIRS      = NUM_BINS * BOUNDS / 2;
  localparam int TAG_BITS   = 19;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                   active;
  logic                   issued_all;
  logic [LPIX_BITS-1:0]   next_pixel;
  logic [1:0]             gap;
  logic [QUEUE_BITS-1:0]  outstanding;
  logic                   issue;

  logic [4:1]             issue_pipe;
  logic [4:1]             last_pipe;
  logic [LPIX_BITS-1:0]   address_1;
  logic [LPIX_BITS-1:0]   address_2;

  logic [12:0]            width [NUM_BINS];
  logic [11:0]            lower [NUM_BINS];
  logic                   x1_valid;
  logic                   x1_last;
  logic [12:0]            x1_width [NUM_BINS];
  logic [11:0]            x1_lower [NUM_BINS];
  logic [4:0]             x1_count [NUM_BINS];
  logic                   x1_halved;
  logic                   x1_active;

  logic [PAIRS-1:0]       no_wider;
  logic                   x2_valid;
  logic                   x2_last;
  logic [PAIRS-1:0]       x2_no_wider;

  logic [NUM_BINS-1:0]    precedes [NUM_BINS];
  logic [NUM_BINS-1:0]    first;
  logic [NUM_BINS-1:0]    excluded;
  logic [NUM_BINS-1:0]    second;
  logic                   x3_valid;
  logic                   x3_last;
  logic [NUM_BINS-1:0]    x3_first;
  logic [NUM_BINS-1:0]    x3_second;
  logic                   x4_valid;
  logic                   x4_last;

  logic [NUM_BINS-1:0]    pick;
  logic [4:0]             pick_count;
  logic [12:0]            pick_width;
  logic [11:0]            pick_lower;
  logic [2:0]             pick_index;
  logic [11:0]            pick_center;
  logic [TAG_BITS-1:0]    divide_tag;

  logic                   quotient_valid;
  logic [11:0]            quotient;
  logic [TAG_BITS-1:0]    quotient_tag;
  logic [11:0]            first_center;
  logic [11:0]            first_confidence;
  logic [2:0]             first_index;
  logic                   first_halved;
  logic                   first_active;

  // issue, one pixel every fourth cycle at most, within the result queue's room
  assign issue = active && !issued_all && gap == 2'd0 && outstanding != QUEUE_BITS'(QUEUE_DEPTH);
  assign read = issue;
  assign read_address = next_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issued_all <= 1'b0;
      next_pixel <= '0;
      gap <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        issued_all <= 1'b0;
        next_pixel <= '0;
        gap <= '0;
      end else begin
        if (issue) begin
          next_pixel <= next_pixel + 1'b1;
          issued_all <= &next_pixel;
          gap <= 2'd3;
        end else if (gap != 2'd0) begin
          gap <= gap - 2'd1;
        end
        if (done) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + QUEUE_BITS'(issue) - QUEUE_BITS'(taken);
    end
  end

  // read tracking and write-back of the initial word one edge after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pipe <= '0;
      last_pipe <= '0;
    end else begin
      issue_pipe <= {issue_pipe[3:1], issue};
      last_pipe <= {last_pipe[3:1], issue && (&next_pixel)};
    end
  end

  always_ff @(posedge clk) begin
    address_1 <= next_pixel;
    address_2 <= address_1;
  end

  assign write_enable = issue_pipe[2];
  assign write_address = address_2;

  // X1 widths and lower boundaries of the forwarded word
  always_comb begin
    lower[0] = '0;
    for (int k = 1; k < NUM_BINS; k++) begin
      lower[k] = word[12*(k-1) +: 12];
    end
    for (int k = 0; k < BOUNDS; k++) begin
      width[k] = {1'b0, word[12*k +: 12]} - {1'b0, lower[k]};
    end
    width[BOUNDS] = 13'd4096 - {1'b0, lower[BOUNDS]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x1_last <= 1'b0;
    end else begin
      x1_valid <= issue_pipe[4];
      x1_last <= last_pipe[4];
    end
  end

  // X1 is held until the second division has been issued
  always_ff @(posedge clk) begin
    if (issue_pipe[4]) begin
      for (int k = 0; k < NUM_BINS; k++) begin
        x1_width[k] <= width[k];
        x1_lower[k] <= lower[k];
        x1_count[k] <= word[COUNT_BASE + 5*k +: 5];
      end
      x1_halved <= word[HALVED_BIT];
      x1_active <= total != '0;
    end
  end

  // X2 pairwise width compares, lower index first on ties
  always_comb begin
    int pair;
    pair = 0;
    for (int a = 0; a < NUM_BINS; a++) begin
      for (int b = a + 1; b < NUM_BINS; b++) begin
        no_wider[pair] = x1_width[a] <= x1_width[b];
        pair = pair + 1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
      x2_last <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
      x2_last <= x1_last;
    end
  end

  always_ff @(posedge clk) begin
    x2_no_wider <= no_wider;
  end

  // X3 narrowest bin, then the narrowest bin not next to it
  always_comb begin
    int pair;
    pair = 0;
    for (int a = 0; a < NUM_BINS; a++) begin
      precedes[a][a] = 1'b1;
      for (int b = a + 1; b < NUM_BINS; b++) begin
        precedes[a][b] = x2_no_wider[pair];
        precedes[b][a] = !x2_no_wider[pair];
        pair = pair + 1;
      end
    end
    for (int k = 0; k < NUM_BINS; k++) begin
      first[k] = &precedes[k];
    end
    for (int k = 0; k < NUM_BINS; k++) begin
      excluded[k] = first[k];
      if (k > 0) begin
        excluded[k] = excluded[k] || first[k-1];
      end
      if (k < BOUNDS) begin
        excluded[k] = excluded[k] || first[k+1];
      end
    end
    for (int k = 0; k < NUM_BINS; k++) begin
      second[k] = !excluded[k] && (&(precedes[k] | excluded));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x3_valid <= 1'b0;
      x3_last <= 1'b0;
      x4_valid <= 1'b0;
      x4_last <= 1'b0;
    end else begin
      x3_valid <= x2_valid;
      x3_last <= x2_last;
      x4_valid <= x3_valid;
      x4_last <= x3_last;
    end
  end

  always_ff @(posedge clk) begin
    x3_first <= first;
    x3_second <= second;
  end

  // division issue: first return, then second return in the next cycle
  assign pick = x4_valid ? x3_second : x3_first;

  always_comb begin
    pick_count = '0;
    pick_width = '0;
    pick_lower = '0;
    pick_index = '0;
    for (int k = 0; k < NUM_BINS; k++) begin
      if (pick[k]) begin
        pick_count = pick_count | x1_count[k];
        pick_width = pick_width | x1_width[k];
        pick_lower = pick_lower | x1_lower[k];
        pick_index = pick_index | 3'(k);
      end
    end
  end

  assign pick_center = pick_lower + pick_width[12:1];
  assign divide_tag = {x4_valid && x4_last, x4_valid, x1_halved, x1_active, pick_index, pick_center};

  edh_divider #(
    .DIVIDEND_BITS (12),
    .DIVISOR_BITS  (13),
    .TAG_BITS      (TAG_BITS)
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (x3_valid || x4_valid),
    .in_dividend  ({pick_count, 7'd0}),
    .in_divisor   (pick_width),
    .in_tag       (divide_tag),
    .out_valid    (quotient_valid),
    .out_quotient (quotient),
    .out_tag      (quotient_tag)
  );

  // result assembly
  always_ff @(posedge clk) begin
    if (quotient_valid && !quotient_tag[17]) begin
      first_center <= quotient_tag[11:0];
      first_confidence <= quotient;
      first_index <= quotient_tag[14:12];
      first_halved <= quotient_tag[16];
      first_active <= quotient_tag[15];
    end
  end

  assign push = quotient_valid && quotient_tag[17];
  assign push_data = {first_index, first_halved, first_active, first_center, first_confidence,
                      quotient_tag[11:0], quotient};
  assign done = push && quotient_tag[18];

endmodule
