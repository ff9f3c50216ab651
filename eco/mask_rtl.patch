diff -ruN a/rtl/top/edh_config.sv b/rtl/top/edh_config.sv
--- a/rtl/top/edh_config.sv	2026-12-23 07:05:26.370513209 +0000
+++ b/rtl/top/edh_config.sv	2026-12-23 07:13:15.710296685 +0000
@@ -13,7 +13,9 @@
   output logic [12:0]        gate_stop,
   output logic [11:0]        gate_last,
   output logic [11:0]        group_last,
-  output logic [11:0]        frame_last
+  output logic [11:0]        frame_last,
+  output logic [3:0]         mask_enable,
+  output logic [3:0][PIX_BITS-1:0] mask_pixel
 );
 
   logic [11:0] shot_period;
@@ -21,6 +23,10 @@
   logic [11:0] gate_length;
   logic [11:0] shots_per_group;
   logic [11:0] groups_per_frame;
+  logic [11:0] mask0;
+  logic [11:0] mask1;
+  logic [11:0] mask2;
+  logic [11:0] mask3;
   logic [11:0] period_last_new;
   logic [12:0] period_length;
   logic [12:0] gate_end;
@@ -35,6 +41,10 @@
       shots_per_group  <= 12'd4;
       groups_per_frame <= 12'd2;
       initial_step     <= DEFAULT_STEP;
+      mask0            <= 12'd0;
+      mask1            <= 12'd0;
+      mask2            <= 12'd0;
+      mask3            <= 12'd0;
     end else if (config_write) begin
       case (config_address)
         4'd0: shot_period      <= config_value;
@@ -43,6 +53,10 @@
         4'd3: shots_per_group  <= config_value;
         4'd4: groups_per_frame <= config_value;
         4'd5: initial_step     <= config_value;
+        4'd8: mask0            <= config_value;
+        4'd9: mask1            <= config_value;
+        4'd10: mask2           <= config_value;
+        4'd11: mask3           <= config_value;
         default: ;
       endcase
     end
@@ -56,6 +70,7 @@
   assign gate_clipped    = gate_end > {1'b0, period_last_new};
 
   // working copy, loaded when the sequencer starts a frame
+  // a mask entry keeps its enable in bit 11 and its global pixel in bits 10:0
   // a zero group or frame size wraps to 4095 here, which counts 4096 shots or groups
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -65,6 +80,8 @@
       gate_last   <= 12'd33;
       group_last  <= 12'd3;
       frame_last  <= 12'd1;
+      mask_enable <= 4'b0000;
+      mask_pixel  <= '0;
     end else if (frame_load) begin
       period_last <= period_last_new;
       gate_start  <= gate_delay;
@@ -72,6 +89,8 @@
       gate_last   <= gate_clipped ? period_last_new : 12'(gate_end - 13'(gate_end != 13'd0));
       group_last  <= shots_per_group - 12'd1;
       frame_last  <= groups_per_frame - 12'd1;
+      mask_enable <= {mask3[11], mask2[11], mask1[11], mask0[11]};
+      mask_pixel  <= {mask3[10:0], mask2[10:0], mask1[10:0], mask0[10:0]};
     end
   end
 
diff -ruN a/rtl/top/edh_lane_input.sv b/rtl/top/edh_lane_input.sv
--- a/rtl/top/edh_lane_input.sv	2026-12-23 07:05:26.370513209 +0000
+++ b/rtl/top/edh_lane_input.sv	2026-12-23 07:13:15.709852453 +0000
@@ -10,6 +10,8 @@
   output logic                 ev_ready,
   input  logic                 frame_open,
   input  logic                 fifo_room,
+  input  logic [3:0]           mask_enable,
+  input  logic [3:0][PIX_BITS-1:0] mask_pixel,
   output logic                 event_taken,
   output logic [3:0]           head_route,
   output logic                 head_eog,
@@ -28,6 +30,8 @@
   logic                 word_eog;
   logic                 word_config;
   logic                 taken;
+  logic [3:0]           mask_match;
+  logic                 word_masked;
   logic                 keep_photon;
   logic                 keep_eog;
   logic                 push;
@@ -52,8 +56,18 @@
   assign keep_eog    = taken && word_eog && frame_open;
   assign push        = keep_photon || keep_eog || (taken && word_config);
 
+  // a photon of a pixel that an enabled mask entry holds enters the head with no route, so it leaves at the
+  // next edge without a fifo write, like a photon taken while the frame is closed
+  always_comb begin
+    for (int m = 0; m < 4; m++) begin
+      mask_match[m] = mask_enable[m] && (word_pixel == mask_pixel[m]);
+    end
+  end
+
+  assign word_masked = |mask_match;
+
   // a photon carries its fifo as a one-hot route, and a configuration word keeps its address in the local pixel field
-  assign in_route = keep_photon ? (4'b0001 << word_pixel[1:0]) : 4'b0000;
+  assign in_route = (keep_photon && !word_masked) ? (4'b0001 << word_pixel[1:0]) : 4'b0000;
   assign in_data  = {word_config ? LPIX_BITS'(word_pixel[3:0]) : word_pixel[PIX_BITS-1:2], word_time};
 
   // head register
diff -ruN a/rtl/top/edh_top.sv b/rtl/top/edh_top.sv
--- a/rtl/top/edh_top.sv	2026-12-23 07:05:26.370513209 +0000
+++ b/rtl/top/edh_top.sv	2026-12-23 07:08:20.783824084 +0000
@@ -69,6 +69,8 @@
   logic [11:0]                         gate_last;
   logic [11:0]                         group_last;
   logic [11:0]                         frame_last;
+  logic [3:0]                          mask_enable;
+  logic [3:0][PIX_BITS-1:0]            mask_pixel;
 
   logic [3:0]                          slice_ev_valid;
   logic [3:0][SEV_BITS-1:0]            slice_ev_data;
@@ -138,6 +140,8 @@
       .ev_ready    (ev_ready[i]),
       .frame_open  (frame_open),
       .fifo_room   (lane_room),
+      .mask_enable (mask_enable),
+      .mask_pixel  (mask_pixel),
       .event_taken (event_taken[i]),
       .head_route  (head_route[i]),
       .head_eog    (head_eog[i]),
@@ -187,7 +191,9 @@
     .gate_stop      (gate_stop),
     .gate_last      (gate_last),
     .group_last     (group_last),
-    .frame_last     (frame_last)
+    .frame_last     (frame_last),
+    .mask_enable    (mask_enable),
+    .mask_pixel     (mask_pixel)
   );
 
   edh_shot_sequencer u_shot_sequencer (
