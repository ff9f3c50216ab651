--- a/model/edh_model_pkg.sv
+++ b/model/edh_model_pkg.sv
@@ -2,7 +2,7 @@
 
   import edh_pkg::*;
 
-  localparam int NUM_BINS   = 8;
+  localparam int NUM_BINS   = 6;
   localparam int NUM_LANES  = 4;
   localparam int NUM_PIXELS = 2048;
   localparam int NUM_REGS   = 12;
