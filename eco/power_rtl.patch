--- a/rtl/slice/edh_divider.sv
+++ b/rtl/slice/edh_divider.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     scan_en,
   input  logic                     in_valid,
   input  logic [DIVIDEND_BITS-1:0] in_dividend,
   input  logic [DIVISOR_BITS-1:0]  in_divisor,
@@ -34,8 +35,13 @@
   assign tag[0] = in_tag;
 
   for (genvar s = 0; s < STAGES; s++) begin : g_stage
-    logic [DIVISOR_BITS:0] partial;
-    logic                  fits;
+    logic [DIVISOR_BITS:0]    partial;
+    logic                     fits;
+    logic                     stage_clock;
+    logic [DIVISOR_BITS-1:0]  stage_remainder;
+    logic [DIVIDEND_BITS-1:0] stage_shifter;
+    logic [DIVISOR_BITS-1:0]  stage_divisor;
+    logic [TAG_BITS-1:0]      stage_tag;
 
     // one quotient bit per stage
     assign partial = {remainder[s], shifter[s][DIVIDEND_BITS-1]};
@@ -49,12 +55,26 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      remainder[s+1] <= fits ? DIVISOR_BITS'(partial - {1'b0, divisor[s]}) : partial[DIVISOR_BITS-1:0];
-      shifter[s+1] <= {shifter[s][DIVIDEND_BITS-2:0], fits};
-      divisor[s+1] <= divisor[s];
-      tag[s+1] <= tag[s];
+    // Data moves on only behind a valid bit. Each stage keeps its own registers, because the
+    // arrays would otherwise be written from twelve clocks.
+    edh_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (valid[s]),
+      .test_enable (scan_en),
+      .gclk        (stage_clock)
+    );
+
+    always_ff @(posedge stage_clock) begin
+      stage_remainder <= fits ? DIVISOR_BITS'(partial - {1'b0, divisor[s]}) : partial[DIVISOR_BITS-1:0];
+      stage_shifter <= {shifter[s][DIVIDEND_BITS-2:0], fits};
+      stage_divisor <= divisor[s];
+      stage_tag <= tag[s];
     end
+
+    assign remainder[s+1] = stage_remainder;
+    assign shifter[s+1] = stage_shifter;
+    assign divisor[s+1] = stage_divisor;
+    assign tag[s+1] = stage_tag;
   end
 
   assign out_valid = valid[STAGES];
--- a/rtl/slice/edh_event_pipeline.sv
+++ b/rtl/slice/edh_event_pipeline.sv
@@ -3,10 +3,12 @@
 #(
   parameter int NUM_BINS   = 8,
   parameter int WORD_BITS  = 128,
-  parameter int TOTAL_BITS = 8
+  parameter int TOTAL_BITS = 8,
+  parameter int PARTS      = WORD_BITS / 32
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
 
   input  logic                  ev_valid,
   input  logic [SEV_BITS-1:0]   ev_data,
@@ -23,12 +25,15 @@
   output logic [LPIX_BITS-1:0]  read_address,
   input  logic [WORD_BITS-1:0]  read_data,
   output logic                  write_enable,
+  output logic [PARTS-1:0]      write_parts,
   output logic [LPIX_BITS-1:0]  write_address,
   output logic [WORD_BITS-1:0]  write_data
 );
 
   localparam int COUNT_BASE = 12 * (NUM_BINS - 1);
 
+  logic                  s0_load;
+  logic                  s0_clock;
   logic                  s0_valid;
   logic [SEV_BITS-1:0]   s0_data;
   logic                  frame_accepted;
@@ -38,13 +43,19 @@
   logic                  s1_frame;
   logic                  s1_start;
   logic                  s1_read;
+  logic                  s1_load;
+  logic                  s1_clock;
   logic [LPIX_BITS-1:0]  s1_pixel;
   logic [11:0]           s1_timestamp;
+  logic                  s1_forwarded;
 
   logic                  access_photon;
   logic                  access_group;
   logic                  access_frame;
   logic                  access_start;
+  logic                  access_read;
+  logic                  access_load;
+  logic                  access_clock;
   logic [LPIX_BITS-1:0]  access_pixel;
   logic [11:0]           access_timestamp;
 
@@ -52,6 +63,9 @@
   logic                  s2_group;
   logic                  s2_frame;
   logic                  s2_start;
+  logic                  s2_read;
+  logic                  s2_load;
+  logic                  s2_clock;
   logic [LPIX_BITS-1:0]  s2_pixel;
   logic [11:0]           s2_timestamp;
   logic [WORD_BITS-1:0]  s2_word;
@@ -62,6 +76,8 @@
   logic                  s3_frame;
   logic                  s3_start;
   logic                  s3_bypass;
+  logic                  s3_load;
+  logic                  s3_clock;
   logic [LPIX_BITS-1:0]  s3_pixel;
   logic [11:0]           s3_timestamp;
   logic [WORD_BITS-1:0]  s3_word;
@@ -73,17 +89,22 @@
   logic [TOTAL_BITS-1:0] s4_total;
   logic [WORD_BITS-1:0]  s4_new_word;
   logic [TOTAL_BITS-1:0] s4_new_total;
+  logic [PARTS-1:0]      s4_new_parts;
 
   logic                  s5_write;
   logic                  s5_frame;
+  logic                  s5_clock;
   logic [LPIX_BITS-1:0]  s5_pixel;
   logic [WORD_BITS-1:0]  s5_word;
   logic [TOTAL_BITS-1:0] s5_total;
+  logic [PARTS-1:0]      s5_parts;
 
+  logic                  history1_clock;
   logic                  history1_valid;
   logic [LPIX_BITS-1:0]  history1_pixel;
   logic [WORD_BITS-1:0]  history1_word;
   logic [TOTAL_BITS-1:0] history1_total;
+  logic                  history2_clock;
   logic                  history2_valid;
   logic [LPIX_BITS-1:0]  history2_pixel;
   logic [WORD_BITS-1:0]  history2_word;
@@ -93,7 +114,8 @@
   logic [11:0]           step_next;
 
   // S0 event register and ready
-  assign frame_accepted = ev_valid && ev_ready && ev_data[2:0] == TYPE_FRAME;
+  assign s0_load = ev_valid && ev_ready;
+  assign frame_accepted = s0_load && ev_data[2:0] == TYPE_FRAME;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -105,11 +127,18 @@
       end else if (resume) begin
         ev_ready <= 1'b1;
       end
-      s0_valid <= ev_valid && ev_ready;
+      s0_valid <= s0_load;
     end
   end
 
-  always_ff @(posedge clk) begin
+  edh_clock_gate u_gate_s0 (
+    .clk         (clk),
+    .enable      (s0_load),
+    .test_enable (scan_en),
+    .gclk        (s0_clock)
+  );
+
+  always_ff @(posedge s0_clock) begin
     s0_data <= ev_data;
   end
 
@@ -130,12 +159,28 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  assign s1_load = extract_read || s0_valid;
+
+  edh_clock_gate u_gate_s1 (
+    .clk         (clk),
+    .enable      (s1_load),
+    .test_enable (scan_en),
+    .gclk        (s1_clock)
+  );
+
+  always_ff @(posedge s1_clock) begin
     s1_pixel <= extract_read ? extract_address : s0_data[23:15];
     s1_timestamp <= s0_data[14:3];
   end
 
-  assign read_enable = s1_read;
+  // A photon is not read when its pixel is one to four slots ahead, because the S4 bypass, S5
+  // or a write history replaces the whole word in S3.
+  assign s1_forwarded = s1_photon && ((access_photon && access_pixel == s1_pixel) ||
+                                      (s2_photon && s2_pixel == s1_pixel) ||
+                                      (s3_photon && s3_pixel == s1_pixel) ||
+                                      (s5_write && s5_pixel == s1_pixel));
+
+  assign read_enable = s1_read && !s1_forwarded;
   assign read_address = s1_pixel;
 
   // S2 SRAM access cycle, ending in the read-data register at the SRAM pins
@@ -145,27 +190,57 @@
       access_group <= 1'b0;
       access_frame <= 1'b0;
       access_start <= 1'b0;
+      access_read <= 1'b0;
       s2_photon <= 1'b0;
       s2_group <= 1'b0;
       s2_frame <= 1'b0;
       s2_start <= 1'b0;
+      s2_read <= 1'b0;
     end else begin
       access_photon <= s1_photon;
       access_group <= s1_group;
       access_frame <= s1_frame;
       access_start <= s1_start;
+      access_read <= s1_read;
       s2_photon <= access_photon;
       s2_group <= access_group;
       s2_frame <= access_frame;
       s2_start <= access_start;
+      s2_read <= access_read;
     end
   end
 
-  always_ff @(posedge clk) begin
+  // pixel and timestamp move on with reads and frame-start markers only
+  assign access_load = s1_read || s1_start;
+  assign s2_load = access_read || access_start;
+
+  edh_clock_gate u_gate_access (
+    .clk         (clk),
+    .enable      (access_load),
+    .test_enable (scan_en),
+    .gclk        (access_clock)
+  );
+
+  always_ff @(posedge access_clock) begin
     access_pixel <= s1_pixel;
     access_timestamp <= s1_timestamp;
+  end
+
+  edh_clock_gate u_gate_s2 (
+    .clk         (clk),
+    .enable      (s2_load),
+    .test_enable (scan_en),
+    .gclk        (s2_clock)
+  );
+
+  always_ff @(posedge s2_clock) begin
     s2_pixel <= access_pixel;
     s2_timestamp <= access_timestamp;
+  end
+
+  // The read-data register stays on the free clock. It ends the SRAM read path, and the SRAM
+  // clock pins are hung beside its leaf buffers.
+  always_ff @(posedge clk) begin
     s2_word <= read_data;
   end
 
@@ -214,7 +289,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  assign s3_load = s2_read || s2_start;
+
+  edh_clock_gate u_gate_s3 (
+    .clk         (clk),
+    .enable      (s3_load),
+    .test_enable (scan_en),
+    .gclk        (s3_clock)
+  );
+
+  always_ff @(posedge s3_clock) begin
     s3_pixel <= s2_pixel;
     s3_timestamp <= s2_timestamp;
     s3_timestamp_minus_step <= $signed({2'b00, s2_timestamp}) - $signed({2'b00, step_next});
@@ -244,7 +328,8 @@
   edh_pixel_update #(
     .NUM_BINS   (NUM_BINS),
     .WORD_BITS  (WORD_BITS),
-    .TOTAL_BITS (TOTAL_BITS)
+    .TOTAL_BITS (TOTAL_BITS),
+    .PARTS      (PARTS)
   ) u_update (
     .word                 (s4_word),
     .total                (s4_total),
@@ -253,7 +338,8 @@
     .timestamp_minus_step (s3_timestamp_minus_step),
     .timestamp_plus_step  (s3_timestamp_plus_step),
     .new_word             (s4_new_word),
-    .new_total            (s4_new_total)
+    .new_total            (s4_new_total),
+    .new_parts            (s4_new_parts)
   );
 
   // S5 write-back
@@ -267,10 +353,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  edh_clock_gate u_gate_s5 (
+    .clk         (clk),
+    .enable      (s3_photon),
+    .test_enable (scan_en),
+    .gclk        (s5_clock)
+  );
+
+  always_ff @(posedge s5_clock) begin
     s5_pixel <= s3_pixel;
     s5_word <= s4_new_word;
     s5_total <= s4_new_total;
+    s5_parts <= s4_new_parts;
   end
 
   // every bin at least one LSB wide
@@ -284,13 +378,14 @@
   end
 
   assign write_enable = s5_write;
+  assign write_parts = s5_parts;
   assign write_address = s5_pixel;
   assign write_data = s5_word;
   assign frame_drained = s5_frame;
 
   // write history
-  // it shifts every cycle, so its entries are the writes of the events three and four slots
-  // ahead, markers and idle slots included
+  // The valid bits shift every cycle, so the entries are the writes of the events three and
+  // four slots ahead, markers and idle slots included. A word moves on only behind a valid bit.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       history1_valid <= 1'b0;
@@ -301,10 +396,27 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  edh_clock_gate u_gate_history1 (
+    .clk         (clk),
+    .enable      (s5_write),
+    .test_enable (scan_en),
+    .gclk        (history1_clock)
+  );
+
+  always_ff @(posedge history1_clock) begin
     history1_pixel <= s5_pixel;
     history1_word <= s5_word;
     history1_total <= s5_total;
+  end
+
+  edh_clock_gate u_gate_history2 (
+    .clk         (clk),
+    .enable      (history1_valid),
+    .test_enable (scan_en),
+    .gclk        (history2_clock)
+  );
+
+  always_ff @(posedge history2_clock) begin
     history2_pixel <= history1_pixel;
     history2_word <= history1_word;
     history2_total <= history1_total;
--- a/rtl/slice/edh_peak_extractor.sv
+++ b/rtl/slice/edh_peak_extractor.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
   input  logic                   start,
   input  logic [WORD_BITS-1:0]   word,
   input  logic [TOTAL_BITS-1:0]  total,
@@ -39,11 +40,14 @@
 
   logic [4:1]             issue_pipe;
   logic [4:1]             last_pipe;
+  logic                   address_load;
+  logic                   address_clock;
   logic [LPIX_BITS-1:0]   address_1;
   logic [LPIX_BITS-1:0]   address_2;
 
   logic [12:0]            width [NUM_BINS];
   logic [11:0]            lower [NUM_BINS];
+  logic                   x1_clock;
   logic                   x1_valid;
   logic                   x1_last;
   logic [12:0]            x1_width [NUM_BINS];
@@ -53,6 +57,7 @@
   logic                   x1_active;
 
   logic [PAIRS-1:0]       no_wider;
+  logic                   x2_clock;
   logic                   x2_valid;
   logic                   x2_last;
   logic [PAIRS-1:0]       x2_no_wider;
@@ -61,6 +66,7 @@
   logic [NUM_BINS-1:0]    first;
   logic [NUM_BINS-1:0]    excluded;
   logic [NUM_BINS-1:0]    second;
+  logic                   x3_clock;
   logic                   x3_valid;
   logic                   x3_last;
   logic [NUM_BINS-1:0]    x3_first;
@@ -76,6 +82,8 @@
   logic [11:0]            pick_center;
   logic [TAG_BITS-1:0]    divide_tag;
 
+  logic                   first_load;
+  logic                   first_clock;
   logic                   quotient_valid;
   logic [11:0]            quotient;
   logic [TAG_BITS-1:0]    quotient_tag;
@@ -136,7 +144,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Both stages load at the issue and again one cycle later. address_2 takes the issued pixel
+  // at the second edge, and address_1 is not read again before the next issue.
+  assign address_load = issue || issue_pipe[1];
+
+  edh_clock_gate u_gate_address (
+    .clk         (clk),
+    .enable      (address_load),
+    .test_enable (scan_en),
+    .gclk        (address_clock)
+  );
+
+  always_ff @(posedge address_clock) begin
     address_1 <= next_pixel;
     address_2 <= address_1;
   end
@@ -167,16 +186,21 @@
   end
 
   // X1 is held until the second division has been issued
-  always_ff @(posedge clk) begin
-    if (issue_pipe[4]) begin
-      for (int k = 0; k < NUM_BINS; k++) begin
-        x1_width[k] <= width[k];
-        x1_lower[k] <= lower[k];
-        x1_count[k] <= word[COUNT_BASE + 5*k +: 5];
-      end
-      x1_halved <= word[HALVED_BIT];
-      x1_active <= total != '0;
+  edh_clock_gate u_gate_x1 (
+    .clk         (clk),
+    .enable      (issue_pipe[4]),
+    .test_enable (scan_en),
+    .gclk        (x1_clock)
+  );
+
+  always_ff @(posedge x1_clock) begin
+    for (int k = 0; k < NUM_BINS; k++) begin
+      x1_width[k] <= width[k];
+      x1_lower[k] <= lower[k];
+      x1_count[k] <= word[COUNT_BASE + 5*k +: 5];
     end
+    x1_halved <= word[HALVED_BIT];
+    x1_active <= total != '0;
   end
 
   // X2 pairwise width compares, lower index first on ties
@@ -201,7 +225,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // X1 loads only at the edge that sets x1_valid, so X2 and X3 loaded behind their valid bits
+  // hold the same words as when they load in every cycle.
+  edh_clock_gate u_gate_x2 (
+    .clk         (clk),
+    .enable      (x1_valid),
+    .test_enable (scan_en),
+    .gclk        (x2_clock)
+  );
+
+  always_ff @(posedge x2_clock) begin
     x2_no_wider <= no_wider;
   end
 
@@ -248,7 +281,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  edh_clock_gate u_gate_x3 (
+    .clk         (clk),
+    .enable      (x2_valid),
+    .test_enable (scan_en),
+    .gclk        (x3_clock)
+  );
+
+  always_ff @(posedge x3_clock) begin
     x3_first <= first;
     x3_second <= second;
   end
@@ -281,6 +321,7 @@
   ) u_divider (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .in_valid     (x3_valid || x4_valid),
     .in_dividend  ({pick_count, 7'd0}),
     .in_divisor   (pick_width),
@@ -291,14 +332,21 @@
   );
 
   // result assembly
-  always_ff @(posedge clk) begin
-    if (quotient_valid && !quotient_tag[17]) begin
-      first_center <= quotient_tag[11:0];
-      first_confidence <= quotient;
-      first_index <= quotient_tag[14:12];
-      first_halved <= quotient_tag[16];
-      first_active <= quotient_tag[15];
-    end
+  assign first_load = quotient_valid && !quotient_tag[17];
+
+  edh_clock_gate u_gate_first (
+    .clk         (clk),
+    .enable      (first_load),
+    .test_enable (scan_en),
+    .gclk        (first_clock)
+  );
+
+  always_ff @(posedge first_clock) begin
+    first_center <= quotient_tag[11:0];
+    first_confidence <= quotient;
+    first_index <= quotient_tag[14:12];
+    first_halved <= quotient_tag[16];
+    first_active <= quotient_tag[15];
   end
 
   assign push = quotient_valid && quotient_tag[17];
--- a/rtl/slice/edh_pixel_update.sv
+++ b/rtl/slice/edh_pixel_update.sv
@@ -1,7 +1,8 @@
 module edh_pixel_update #(
   parameter int NUM_BINS   = 8,
   parameter int WORD_BITS  = 128,
-  parameter int TOTAL_BITS = 8
+  parameter int TOTAL_BITS = 8,
+  parameter int PARTS      = WORD_BITS / 32
 ) (
   input  logic [WORD_BITS-1:0]  word,
   input  logic [TOTAL_BITS-1:0] total,
@@ -10,7 +11,8 @@
   input  logic signed [13:0]    timestamp_minus_step,
   input  logic [12:0]           timestamp_plus_step,
   output logic [WORD_BITS-1:0]  new_word,
-  output logic [TOTAL_BITS-1:0] new_total
+  output logic [TOTAL_BITS-1:0] new_total,
+  output logic [PARTS-1:0]      new_parts
 );
 
   localparam int BOUNDS     = NUM_BINS - 1;
@@ -40,6 +42,7 @@
   logic [BOUNDS-1:0]     keep;
   logic [11:0]           new_bound [BOUNDS];
   logic [4:0]            new_count [NUM_BINS];
+  logic [WORD_BITS-1:0]  changing;
 
   // unpack
   always_comb begin
@@ -137,4 +140,22 @@
     new_word[HALVED_BIT] = halved || saturate;
   end
 
+  // SRAM parts that the update may change
+  // The flags come from the selects, because a compare of the two words would lengthen the
+  // same-pixel loop. A boundary that moves by a step of 0 is still written.
+  always_comb begin
+    changing = '0;
+    for (int k = 0; k < BOUNDS; k++) begin
+      changing[12*k +: 12] = {12{take_up[k] || take_down[k]}};
+    end
+    for (int k = 0; k < NUM_BINS; k++) begin
+      changing[COUNT_BASE + 5*k +: 5] = {5{hit[k] || saturate}};
+    end
+    changing[HALVED_BIT] = saturate;
+  end
+
+  for (genvar m = 0; m < PARTS; m++) begin : g_part
+    assign new_parts[m] = |changing[32*m +: 32];
+  end
+
 endmodule
--- a/rtl/slice/edh_result_port.sv
+++ b/rtl/slice/edh_result_port.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                   clk_core,
   input  logic                   core_rst_n,
+  input  logic                   scan_en,
   input  logic                   push,
   input  logic [RESULT_BITS-1:0] push_data,
   output logic                   taken,
@@ -31,11 +32,23 @@
   logic [RES_BITS-1:0]     hold_data;
   logic                    load;
 
-  // result queue (clk_core)
-  always_ff @(posedge clk_core) begin
-    if (push) begin
-      queue[write_pointer] <= push_data;
+  // result queue (clk_core), a gate per entry
+  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
+    logic                   entry_clock;
+    logic [RESULT_BITS-1:0] entry;
+
+    edh_clock_gate u_gate (
+      .clk         (clk_core),
+      .enable      (push && write_pointer == POINTER_BITS'(i)),
+      .test_enable (scan_en),
+      .gclk        (entry_clock)
+    );
+
+    always_ff @(posedge entry_clock) begin
+      entry <= push_data;
     end
+
+    assign queue[i] = entry;
   end
 
   always_ff @(posedge clk_core or negedge core_rst_n) begin
--- a/rtl/slice/edh_slice.sv
+++ b/rtl/slice/edh_slice.sv
@@ -12,11 +12,9 @@
   output logic        res_valid,
   output logic [61:0] res_data,
   input  logic        res_ready,
-  // chains are stitched in layout
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        scan_en,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic        test_mode,
+  // chains are stitched in layout
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [3:0]  scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -27,6 +25,8 @@
   localparam int TOTAL_BITS  = $clog2(31 * NUM_BINS + 1);
   localparam int QUEUE_DEPTH = 8;
   localparam int RESULT_BITS = RES_BITS - LPIX_BITS;
+  localparam int PARTS       = WORD_BITS / 32;
+  localparam int USED_BITS   = 12 * (NUM_BINS - 1) + 5 * NUM_BINS + 1;
 
   logic                   core_rst_n;
   logic                   half_rst_n;
@@ -34,11 +34,12 @@
   logic                   sram_read_enable;
   logic [LPIX_BITS-1:0]   sram_read_address;
   logic [WORD_BITS-1:0]   sram_read_data;
-  logic                   sram_write_enable;
+  logic [PARTS-1:0]       sram_write_enable;
   logic [LPIX_BITS-1:0]   sram_write_address;
   logic [WORD_BITS-1:0]   sram_write_data;
 
   logic                   event_write_enable;
+  logic [PARTS-1:0]       event_write_parts;
   logic [LPIX_BITS-1:0]   event_write_address;
   logic [WORD_BITS-1:0]   event_write_data;
   logic                   init_write_enable;
@@ -84,6 +85,7 @@
   ) u_pipeline (
     .clk             (clk_core),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .ev_valid        (ev_valid),
     .ev_data         (ev_data),
     .ev_ready        (ev_ready),
@@ -97,6 +99,7 @@
     .read_address    (sram_read_address),
     .read_data       (sram_read_data),
     .write_enable    (event_write_enable),
+    .write_parts     (event_write_parts),
     .write_address   (event_write_address),
     .write_data      (event_write_data)
   );
@@ -120,6 +123,7 @@
   ) u_extractor (
     .clk           (clk_core),
     .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
     .start         (frame_drained),
     .word          (forward_word),
     .total         (forward_total),
@@ -140,6 +144,7 @@
   ) u_result_port (
     .clk_core   (clk_core),
     .core_rst_n (core_rst_n),
+    .scan_en    (scan_en),
     .push       (result_push),
     .push_data  (result_data),
     .taken      (result_taken),
@@ -162,18 +167,23 @@
   assign fill_write_enable = init_write_enable || extract_write_enable;
   assign fill_write_address = init_write_enable ? init_write_address : extract_write_address;
 
-  assign sram_write_enable = event_write_enable || fill_write_enable;
   assign sram_write_address = fill_write_enable ? fill_write_address : event_write_address;
   assign sram_write_data = fill_write_enable ? initial_word : event_write_data;
 
   // pixel word, 32 bits to each SRAM at the same address
-  for (genvar m = 0; m < 4; m++) begin : g_sram
+  // An event writes only the parts that it may change, and the initial word goes to all four.
+  // An SRAM that holds no field for this NUM_BINS is never read.
+  for (genvar m = 0; m < PARTS; m++) begin : g_sram
+    localparam bit USED = 32 * m < USED_BITS;
+
+    assign sram_write_enable[m] = fill_write_enable || (event_write_enable && event_write_parts[m]);
+
     edh_sram_2p512x32 u_sram (
       .clk           (clk_core),
-      .read_enable   (sram_read_enable),
+      .read_enable   (sram_read_enable && USED),
       .read_address  (sram_read_address),
       .read_data     (sram_read_data[32*m +: 32]),
-      .write_enable  (sram_write_enable),
+      .write_enable  (sram_write_enable[m]),
       .write_address (sram_write_address),
       .write_data    (sram_write_data[32*m +: 32])
     );
--- a/rtl/top/edh_config.sv
+++ b/rtl/top/edh_config.sv
@@ -3,6 +3,7 @@
 (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
   input  logic               config_write,
   input  logic [3:0]         config_address,
   input  logic [TS_BITS-1:0] config_value,
@@ -33,9 +34,25 @@
   logic [12:0] period_length;
   logic [12:0] gate_end;
   logic        gate_clipped;
+  logic        register_clock;
+  logic        copy_clock;
+  logic        register_load;
+  logic        copy_load;
+
+  // open in reset, since two-state simulation clears a register whose reset is low from time 0
+  // only at a clock edge
+  assign register_load = config_write || !rst_n;
+  assign copy_load     = frame_load || !rst_n;
 
   // registers written from lane 0
-  always_ff @(posedge clk or negedge rst_n) begin
+  edh_clock_gate u_register_gate (
+    .clk         (clk),
+    .enable      (register_load),
+    .test_enable (scan_en),
+    .gclk        (register_clock)
+  );
+
+  always_ff @(posedge register_clock or negedge rst_n) begin
     if (!rst_n) begin
       shot_period      <= 12'd64;
       gate_delay       <= 12'd2;
@@ -48,7 +65,7 @@
       mask1            <= 12'd0;
       mask2            <= 12'd0;
       mask3            <= 12'd0;
-    end else if (config_write) begin
+    end else begin
       case (config_address)
         4'd0: shot_period      <= config_value;
         4'd1: gate_delay       <= config_value;
@@ -76,7 +93,14 @@
   // working copy, loaded when the sequencer starts a frame
   // a mask entry keeps its enable in bit 11 and its global pixel in bits 10:0
   // a zero group or frame size wraps to 4095 here, which counts 4096 shots or groups
-  always_ff @(posedge clk or negedge rst_n) begin
+  edh_clock_gate u_copy_gate (
+    .clk         (clk),
+    .enable      (copy_load),
+    .test_enable (scan_en),
+    .gclk        (copy_clock)
+  );
+
+  always_ff @(posedge copy_clock or negedge rst_n) begin
     if (!rst_n) begin
       period_last <= 12'd63;
       gate_start  <= 12'd2;
@@ -87,7 +111,7 @@
       guard_enable <= 1'b0;
       mask_enable <= 4'b0000;
       mask_pixel  <= '0;
-    end else if (frame_load) begin
+    end else begin
       period_last <= period_last_new;
       gate_start  <= gate_delay;
       gate_stop   <= gate_clipped ? period_length : gate_end;
--- a/rtl/top/edh_event_fifo.sv
+++ b/rtl/top/edh_event_fifo.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                           clk,
   input  logic                           rst_n,
+  input  logic                           scan_en,
   input  logic [3:0]                     push_fill,
   input  logic [3:0][FIFO_BITS-1:0]      push_word,
   output logic [4:0]                     level,
@@ -18,6 +19,7 @@
   logic [3:0][FIFO_BITS-1:0]  column_word;
   logic [15:0]                entry_write;
   logic [15:0]                write_slot;
+  logic [15:0]                entry_clock;
   logic [3:0]                 write_pointer_next;
   logic [4:0]                 count_next;
   logic [3:0]                 write_pointer;
@@ -45,12 +47,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int e = 0; e < 16; e++) begin
-      if (entry_write[e]) begin
-        entry[e] <= column_word[e % 4];
-      end
+  // one gate per entry
+  for (genvar e = 0; e < 16; e++) begin : g_entry
+    logic [FIFO_BITS-1:0] word;
+
+    edh_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (entry_write[e]),
+      .test_enable (scan_en),
+      .gclk        (entry_clock[e])
+    );
+
+    always_ff @(posedge entry_clock[e]) begin
+      word <= column_word[e % 4];
     end
+
+    assign entry[e] = word;
   end
 
   // sums for each fill level are formed ahead of the late fill bits
--- a/rtl/top/edh_lane_input.sv
+++ b/rtl/top/edh_lane_input.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
   input  logic                 ev_valid,
   input  logic [LANE_BITS-1:0] ev_data,
   output logic                 ev_ready,
@@ -41,6 +42,7 @@
   logic [DATA_BITS-1:0] in_data;
   logic [KIND_BITS-1:0] head_kind;
   logic [DATA_BITS-1:0] head_data;
+  logic                 data_clock;
 
   // type decode, other codes are taken and dropped
   assign word_pixel  = ev_data[LANE_BITS-1 -: PIX_BITS];
@@ -89,10 +91,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      head_data <= in_data;
-    end
+  // push arrives late, from the port's decode
+  edh_clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (push),
+    .test_enable (scan_en),
+    .gclk        (data_clock)
+  );
+
+  always_ff @(posedge data_clock) begin
+    head_data <= in_data;
   end
 
   // nothing arrives behind a waiting end-of-gate word
--- a/rtl/top/edh_result_buffer.sv
+++ b/rtl/top/edh_result_buffer.sv
@@ -3,6 +3,7 @@
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      scan_en,
   input  logic [1:0]                bank_write,
   input  logic [1:0][9:0]           bank_address,
   input  logic [1:0][HOST_BITS-1:0] bank_data,
@@ -33,6 +34,10 @@
   logic                      pop;
   logic                      advance;
   logic [1:0]                occupancy;
+  logic                      output_load;
+  logic                      spare_load;
+  logic                      output_clock;
+  logic                      spare_clock;
 
   // banks, written while collecting and read while draining
   for (genvar k = 0; k < 2; k++) begin : g_bank
@@ -88,38 +93,63 @@
   end
 
   // two-entry output buffer
-  assign advance = !host_valid || pop;
+  // advance and both loads take host_ready, a late port
+  // open in reset, since two-state simulation clears a register whose reset is low from time 0
+  // only at a clock edge
+  assign advance     = !host_valid || pop;
+  assign output_load = (advance && (spare_valid || read_pending)) || !rst_n;
+  assign spare_load  = (read_pending && (spare_valid || !advance)) || !rst_n;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       host_valid  <= 1'b0;
-      host_last   <= 1'b0;
-      host_data   <= '0;
       spare_valid <= 1'b0;
-      spare_last  <= 1'b0;
     end else begin
       if (advance) begin
         host_valid <= spare_valid || read_pending;
       end
-      if (advance && (spare_valid || read_pending)) begin
-        host_last <= spare_valid ? spare_last : read_last;
-        host_data <= spare_valid ? spare_data : incoming;
-      end
       if (advance) begin
         spare_valid <= spare_valid && read_pending;
       end else begin
         spare_valid <= spare_valid || read_pending;
       end
-      if (read_pending && (spare_valid || !advance)) begin
-        spare_last <= read_last;
-      end
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (read_pending && (spare_valid || !advance)) begin
-      spare_data <= incoming;
+  edh_clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (output_load),
+    .test_enable (scan_en),
+    .gclk        (output_clock)
+  );
+
+  always_ff @(posedge output_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      host_last <= 1'b0;
+      host_data <= '0;
+    end else begin
+      host_last <= spare_valid ? spare_last : read_last;
+      host_data <= spare_valid ? spare_data : incoming;
     end
   end
 
+  edh_clock_gate u_spare_gate (
+    .clk         (clk),
+    .enable      (spare_load),
+    .test_enable (scan_en),
+    .gclk        (spare_clock)
+  );
+
+  always_ff @(posedge spare_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      spare_last <= 1'b0;
+    end else begin
+      spare_last <= read_last;
+    end
+  end
+
+  always_ff @(posedge spare_clock) begin
+    spare_data <= incoming;
+  end
+
 endmodule
--- a/rtl/top/edh_result_collector.sv
+++ b/rtl/top/edh_result_collector.sv
@@ -3,6 +3,7 @@
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      scan_en,
   input  logic [3:0]                res_valid,
   input  logic [3:0][RES_BITS-1:0]  res_data,
   output logic [3:0]                res_ready,
@@ -15,9 +16,11 @@
 );
 
   logic [1:0]       turn;
-  logic [1:0][10:0] bank_count;
+  logic [10:0]      bank_count [2];
   logic [1:0]       bank_open;
   logic [3:0]       take;
+  logic [1:0]       count_load;
+  logic [1:0]       count_clock;
 
   // bank k takes slices k and k + 2 in turn, and either one takes a turn the other leaves idle
   always_comb begin
@@ -31,6 +34,7 @@
       bank_address[k]     = {take[k + 2] ? res_data[k + 2][61:53] : res_data[k][61:53], take[k + 2]};
       bank_data[k][63:53] = {bank_address[k], 1'(k)};
       bank_data[k][52:0]  = take[k + 2] ? res_data[k + 2][52:0] : res_data[k][52:0];
+      count_load[k]       = bank_write[k] || frame_complete || !rst_n;
     end
   end
 
@@ -39,7 +43,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       turn              <= 2'b00;
-      bank_count        <= '0;
       frame_done_parity <= 1'b0;
     end else begin
       for (int k = 0; k < 2; k++) begin
@@ -49,16 +52,33 @@
         if (take[k + 2]) begin
           turn[k] <= 1'b0;
         end
-        if (frame_complete) begin
-          bank_count[k] <= 11'd0;
-        end else if (bank_write[k]) begin
-          bank_count[k] <= bank_count[k] + 11'd1;
-        end
       end
       if (frame_complete) begin
         frame_done_parity <= !frame_done_parity;
       end
     end
   end
+
+  // result counts, one gate per bank
+  // open in reset, since two-state simulation clears a register whose reset is low from time 0
+  // only at a clock edge
+  for (genvar k = 0; k < 2; k++) begin : g_count
+    edh_clock_gate u_count_gate (
+      .clk         (clk),
+      .enable      (count_load[k]),
+      .test_enable (scan_en),
+      .gclk        (count_clock[k])
+    );
+
+    always_ff @(posedge count_clock[k] or negedge rst_n) begin
+      if (!rst_n) begin
+        bank_count[k] <= 11'd0;
+      end else if (frame_complete) begin
+        bank_count[k] <= 11'd0;
+      end else begin
+        bank_count[k] <= bank_count[k] + 11'd1;
+      end
+    end
+  end
 
 endmodule
--- a/rtl/top/edh_top.sv
+++ b/rtl/top/edh_top.sv
@@ -136,6 +136,7 @@
     ) u_lane (
       .clk         (clk_core_gated),
       .rst_n       (rst_core_n),
+      .scan_en     (scan_en),
       .ev_valid    (ev_valid[i]),
       .ev_data     (ev_data[26*i +: 26]),
       .ev_ready    (ev_ready[i]),
@@ -182,6 +183,7 @@
   edh_config u_config (
     .clk            (clk_core_gated),
     .rst_n          (rst_core_n),
+    .scan_en        (scan_en),
     .config_write   (config_write),
     .config_address (config_address),
     .config_value   (config_value),
@@ -225,6 +227,7 @@
     edh_event_fifo u_fifo (
       .clk            (clk_core_gated),
       .rst_n          (rst_core_n),
+      .scan_en        (scan_en),
       .push_fill      (push_fill[s]),
       .push_word      (push_word[s]),
       .level          (fifo_level[s]),
@@ -303,6 +306,7 @@
   edh_result_collector u_result_collector (
     .clk               (clk_half),
     .rst_n             (rst_half_n),
+    .scan_en           (scan_en),
     .res_valid         (res_valid),
     .res_data          (res_data),
     .res_ready         (res_ready),
@@ -317,6 +321,7 @@
   edh_result_buffer u_result_buffer (
     .clk            (clk_half),
     .rst_n          (rst_half_n),
+    .scan_en        (scan_en),
     .bank_write     (bank_write),
     .bank_address   (bank_address),
     .bank_data      (bank_data),
