diff -ruN a/rtl/top/edh_config.sv b/rtl/top/edh_config.sv
--- a/rtl/top/edh_config.sv	2026-12-23 15:18:58.416108170 +0000
+++ b/rtl/top/edh_config.sv	2026-12-23 15:21:05.114772313 +0000
@@ -14,6 +14,7 @@
   output logic [11:0]        gate_last,
   output logic [11:0]        group_last,
   output logic [11:0]        frame_last,
+  output logic               guard_enable,
   output logic [3:0]         mask_enable,
   output logic [3:0][PIX_BITS-1:0] mask_pixel
 );
@@ -23,6 +24,7 @@
   logic [11:0] gate_length;
   logic [11:0] shots_per_group;
   logic [11:0] groups_per_frame;
+  logic        gate_guard;
   logic [11:0] mask0;
   logic [11:0] mask1;
   logic [11:0] mask2;
@@ -41,6 +43,7 @@
       shots_per_group  <= 12'd4;
       groups_per_frame <= 12'd2;
       initial_step     <= DEFAULT_STEP;
+      gate_guard       <= 1'b0;
       mask0            <= 12'd0;
       mask1            <= 12'd0;
       mask2            <= 12'd0;
@@ -53,6 +56,7 @@
         4'd3: shots_per_group  <= config_value;
         4'd4: groups_per_frame <= config_value;
         4'd5: initial_step     <= config_value;
+        4'd6: gate_guard       <= config_value[0];
         4'd8: mask0            <= config_value;
         4'd9: mask1            <= config_value;
         4'd10: mask2           <= config_value;
@@ -80,6 +84,7 @@
       gate_last   <= 12'd33;
       group_last  <= 12'd3;
       frame_last  <= 12'd1;
+      guard_enable <= 1'b0;
       mask_enable <= 4'b0000;
       mask_pixel  <= '0;
     end else if (frame_load) begin
@@ -89,6 +94,7 @@
       gate_last   <= gate_clipped ? period_last_new : 12'(gate_end - 13'(gate_end != 13'd0));
       group_last  <= shots_per_group - 12'd1;
       frame_last  <= groups_per_frame - 12'd1;
+      guard_enable <= gate_guard;
       mask_enable <= {mask3[11], mask2[11], mask1[11], mask0[11]};
       mask_pixel  <= {mask3[10:0], mask2[10:0], mask1[10:0], mask0[10:0]};
     end
diff -ruN a/rtl/top/edh_shot_sequencer.sv b/rtl/top/edh_shot_sequencer.sv
--- a/rtl/top/edh_shot_sequencer.sv	2026-12-23 15:18:58.416540590 +0000
+++ b/rtl/top/edh_shot_sequencer.sv	2026-12-23 15:21:05.115463738 +0000
@@ -8,6 +8,7 @@
   input  logic [11:0]     gate_last,
   input  logic [11:0]     group_last,
   input  logic [11:0]     frame_last,
+  input  logic            guard_enable,
   input  logic            frame_done_parity,
   input  logic            quiet,
   input  logic [2:0]      queue_read_pointer,
@@ -42,6 +43,7 @@
   logic [1:0]  kind_now;
   logic        push_now;
   logic        frame_over;
+  logic        period_end;
   logic [11:0] time_next;
 
   // a pending push counts as a used entry, which keeps room for the kind of every gate opened
@@ -61,7 +63,8 @@
   assign kind_now   = fire ? {frame_end, group_end} : shot_kind;
   assign push_now   = in_shot && (shot_time == gate_last);
   assign frame_over = push_now && kind_now[1];
-  assign time_next  = (shot_time == period_last) ? 12'd0 : shot_time + 12'd1;
+  assign period_end = shot_time == period_last;
+  assign time_next  = period_end ? 12'd0 : shot_time + 12'd1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -100,7 +103,8 @@
       shot_frame <= 1'b0;
     end else begin
       shot_fire  <= fire;
-      shot_gate  <= in_shot && (shot_time >= gate_start) && ({1'b0, shot_time} < gate_stop);
+      shot_gate  <= in_shot && (shot_time >= gate_start) && ({1'b0, shot_time} < gate_stop) &&
+                    !(guard_enable && period_end);
       shot_group <= fire && (shot_count == 12'd0);
       shot_frame <= fire && (shot_count == 12'd0) && (group_count == 12'd0);
     end
diff -ruN a/rtl/top/edh_top.sv b/rtl/top/edh_top.sv
--- a/rtl/top/edh_top.sv	2026-12-23 15:18:58.416598088 +0000
+++ b/rtl/top/edh_top.sv	2026-12-23 15:21:05.115155541 +0000
@@ -69,6 +69,7 @@
   logic [11:0]                         gate_last;
   logic [11:0]                         group_last;
   logic [11:0]                         frame_last;
+  logic                                guard_enable;
   logic [3:0]                          mask_enable;
   logic [3:0][PIX_BITS-1:0]            mask_pixel;
 
@@ -192,6 +193,7 @@
     .gate_last      (gate_last),
     .group_last     (group_last),
     .frame_last     (frame_last),
+    .guard_enable   (guard_enable),
     .mask_enable    (mask_enable),
     .mask_pixel     (mask_pixel)
   );
@@ -206,6 +208,7 @@
     .gate_last           (gate_last),
     .group_last          (group_last),
     .frame_last          (frame_last),
+    .guard_enable        (guard_enable),
     .frame_done_parity   (frame_done_parity),
     .quiet               (quiet),
     .queue_read_pointer  (queue_read_pointer),
