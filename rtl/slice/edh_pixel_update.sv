module edh_pixel_update #(
  parameter int NUM_BINS   = 8,
  parameter int WORD_BITS  = 128,
  parameter int TOTAL_BITS = 8
) (
  input  logic [WORD_BITS-1:0]  word,
  input  logic [TOTAL_BITS-1:0] total,
  input  logic [11:0]           timestamp,
  input  logic [11:0]           step,
  input  logic signed [13:0]    timestamp_minus_step,
  input  logic [12:0]           timestamp_plus_step,
  output logic [WORD_BITS-1:0]  new_word,
  output logic [TOTAL_BITS-1:0] new_total
);

  localparam int BOUNDS     = NUM_BINS - 1;
  localparam int COUNT_BASE = 12 * BOUNDS;
  localparam int HALVED_BIT = COUNT_BASE + 5 * NUM_BINS;

  logic [11:0]           bound [BOUNDS];
  logic [4:0]            count [NUM_BINS];
  logic                  halved;

  logic [BOUNDS-1:0]     at_or_above;
  logic [NUM_BINS-1:0]   hit;
  logic [NUM_BINS-1:0]   full;
  logic [NUM_BINS-1:0]   above_mean;
  logic [NUM_BINS-1:0]   odd;
  logic                  saturate;
  logic                  move;

  logic [11:0]           timestamp_plus_one;
  logic [TOTAL_BITS-1:0] halved_total;
  logic [3:0]            odd_count;

  logic [11:0]           moved_up [BOUNDS];
  logic [11:0]           moved_down [BOUNDS];
  logic [BOUNDS-1:0]     take_up;
  logic [BOUNDS-1:0]     take_down;
  logic [BOUNDS-1:0]     keep;
  logic [11:0]           new_bound [BOUNDS];
  logic [4:0]            new_count [NUM_BINS];

  // unpack
  always_comb begin
    for (int k = 0; k < BOUNDS; k++) begin
      bound[k] = word[12*k +: 12];
    end
    for (int k = 0; k < NUM_BINS; k++) begin
      count[k] = word[COUNT_BASE + 5*k +: 5];
    end
    halved = word[HALVED_BIT];
  end

  // bin select, one-hot
  always_comb begin
    for (int k = 0; k < BOUNDS; k++) begin
      at_or_above[k] = timestamp >= bound[k];
    end
    hit[0] = !at_or_above[0];
    for (int k = 1; k < BOUNDS; k++) begin
      hit[k] = at_or_above[k-1] && !at_or_above[k];
    end
    hit[NUM_BINS-1] = at_or_above[BOUNDS-1];
  end

  // per-bin tests, independent of the timestamp
  // a bin at 31 always passes the mean test after the halving, because it then holds 16 and
  // every other bin at most 15, so its test is a constant 1
  always_comb begin
    for (int k = 0; k < NUM_BINS; k++) begin
      full[k] = count[k] == 5'd31;
      odd[k] = count[k][0];
      above_mean[k] = full[k] || ((10'(count[k]) + 10'd1) * 10'(NUM_BINS) > 10'(total) + 10'd1);
    end
  end

  assign saturate = |(hit & full);
  assign move = |(hit & above_mean);

  // halved total from the carried total and the odd counts
  always_comb begin
    odd_count = '0;
    for (int k = 0; k < NUM_BINS; k++) begin
      odd_count = odd_count + 4'(odd[k]);
    end
  end

  assign halved_total = (total - TOTAL_BITS'(odd_count)) >> 1;

  assign new_total = saturate ? halved_total + 1'b1 : total + 1'b1;

  // counts
  always_comb begin
    for (int k = 0; k < NUM_BINS; k++) begin
      if (hit[k]) begin
        new_count[k] = full[k] ? 5'd16 : count[k] + 5'd1;
      end else begin
        new_count[k] = saturate ? count[k] >> 1 : count[k];
      end
    end
  end

  // boundary candidates
  // the thresholds t - s and t + s come registered from S3, so the compares run beside the
  // adders; a sum wraps only where its limit is chosen instead, so 12 bits suffice
  assign timestamp_plus_one = timestamp + 12'd1;

  always_comb begin
    for (int k = 0; k < BOUNDS; k++) begin
      moved_up[k] = ($signed({2'b00, bound[k]}) > timestamp_minus_step) ? timestamp : bound[k] + step;
      moved_down[k] = ({1'b0, bound[k]} <= timestamp_plus_step) ? timestamp_plus_one : bound[k] - step;
    end
  end

  // boundary select, one-hot
  // written as an and-or of whole candidates because synthesis otherwise shares the up and down
  // adders behind the select, which puts their carry chain after the bin select in the loop
  always_comb begin
    for (int k = 0; k < BOUNDS; k++) begin
      take_up[k] = move && hit[k+1];
      take_down[k] = move && hit[k];
      keep[k] = !(take_up[k] || take_down[k]);
      new_bound[k] = ({12{take_up[k]}} & moved_up[k]) | ({12{take_down[k]}} & moved_down[k]) | ({12{keep[k]}} & bound[k]);
    end
  end

  // pack
  always_comb begin
    new_word = '0;
    for (int k = 0; k < BOUNDS; k++) begin
      new_word[12*k +: 12] = new_bound[k];
    end
    for (int k = 0; k < NUM_BINS; k++) begin
      new_word[COUNT_BASE + 5*k +: 5] = new_count[k];
    end
    new_word[HALVED_BIT] = halved || saturate;
  end

endmodule
