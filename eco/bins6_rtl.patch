--- a/rtl/slice/edh_slice.sv
+++ b/rtl/slice/edh_slice.sv
@@ -1,7 +1,7 @@
 module edh_slice
   import edh_pkg::*;
 #(
-  parameter int NUM_BINS = 8
+  parameter int NUM_BINS = 6
 ) (
   input  logic        clk_core,
   input  logic        clk_half,
@@ -21,12 +21,13 @@
   output logic [3:0]  scan_out
 );
 
-  localparam int WORD_BITS   = 128;
+  // pixel word, boundaries, counts and the halved flag, in whole 32-bit SRAMs
+  localparam int USED_BITS   = 12 * (NUM_BINS - 1) + 5 * NUM_BINS + 1;
+  localparam int PARTS       = (USED_BITS + 31) / 32;
+  localparam int WORD_BITS   = 32 * PARTS;
   localparam int TOTAL_BITS  = $clog2(31 * NUM_BINS + 1);
   localparam int QUEUE_DEPTH = 8;
   localparam int RESULT_BITS = RES_BITS - LPIX_BITS;
-  localparam int PARTS       = WORD_BITS / 32;
-  localparam int USED_BITS   = 12 * (NUM_BINS - 1) + 5 * NUM_BINS + 1;
 
   logic                   core_rst_n;
   logic                   half_rst_n;
@@ -171,16 +172,13 @@
   assign sram_write_data = fill_write_enable ? initial_word : event_write_data;
 
   // pixel word, 32 bits to each SRAM at the same address
-  // An event writes only the parts that it may change, and the initial word goes to all four.
-  // An SRAM that holds no field for this NUM_BINS is never read.
+  // An event writes only the parts that it may change, and the initial word goes to all of them.
   for (genvar m = 0; m < PARTS; m++) begin : g_sram
-    localparam bit USED = 32 * m < USED_BITS;
-
     assign sram_write_enable[m] = fill_write_enable || (event_write_enable && event_write_parts[m]);
 
     edh_sram_2p512x32 u_sram (
       .clk           (clk_core),
-      .read_enable   (sram_read_enable && USED),
+      .read_enable   (sram_read_enable),
       .read_address  (sram_read_address),
       .read_data     (sram_read_data[32*m +: 32]),
       .write_enable  (sram_write_enable[m]),
