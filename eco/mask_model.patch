diff -ruN a/model/edh_model_pkg.sv b/model/edh_model_pkg.sv
--- a/model/edh_model_pkg.sv	2026-12-23 07:08:09.719539983 +0000
+++ b/model/edh_model_pkg.sv	2026-12-23 07:12:07.917173604 +0000
@@ -5,7 +5,7 @@
   localparam int NUM_BINS   = 8;
   localparam int NUM_LANES  = 4;
   localparam int NUM_PIXELS = 2048;
-  localparam int NUM_REGS   = 6;
+  localparam int NUM_REGS   = 12;
 
   // configuration register addresses
   localparam int REG_SHOT_PERIOD  = 0;
@@ -14,11 +14,16 @@
   localparam int REG_SHOTS        = 3;
   localparam int REG_GROUPS       = 4;
   localparam int REG_INITIAL_STEP = 5;
+  localparam int REG_MASK         = 8;
+
+  localparam int MASK_ENTRIES = 4;
+  localparam logic [11:0] MASK_ENABLE = 12'h800;
 
   typedef logic [NUM_REGS-1:0][11:0] config_t;
 
   function automatic config_t reset_config();
     config_t regs;
+    regs = '0;
     regs[REG_SHOT_PERIOD]  = 12'd64;
     regs[REG_GATE_DELAY]   = 12'd2;
     regs[REG_GATE_LENGTH]  = 12'd32;
@@ -28,6 +33,11 @@
     return regs;
   endfunction
 
+  // addresses 6 and 7 hold no register
+  function automatic bit register_address(int address);
+    return address <= REG_INITIAL_STEP || (address >= REG_MASK && address < REG_MASK + MASK_ENTRIES);
+  endfunction
+
   // zero stands for 4096 in the period and count registers
   function automatic int count_value(logic [11:0] value);
     return (value == 0) ? 4096 : int'(value);
@@ -62,6 +72,7 @@
     logic [63:0] host_words [$];
     int photons;
     int dropped;
+    int masked;
     int gates_completed;
     int group_markers;
     int frame_markers;
@@ -84,6 +95,7 @@
       host_words.delete();
       photons = 0;
       dropped = 0;
+      masked = 0;
       gates_completed = 0;
       group_markers = 0;
       frame_markers = 0;
@@ -186,6 +198,18 @@
       photons++;
     endfunction
 
+    // enabled entries of the frame's working copy
+    function bit pixel_masked(int p);
+      logic [11:0] entry;
+
+      for (int e = 0; e < MASK_ENTRIES; e++) begin
+        entry = working[REG_MASK + e];
+        if ((entry & MASK_ENABLE) != 0 && int'(entry[10:0]) == p)
+          return 1;
+      end
+      return 0;
+    endfunction
+
     function void group_marker();
       if (step > 1)
         step = step >> 1;
@@ -233,10 +257,12 @@
 
       case (word[2:0])
         TYPE_PHOTON:
-          if (frame_open)
-            photon(int'(word[25:15]), int'(word[14:3]));
-          else
+          if (!frame_open)
             dropped++;
+          else if (pixel_masked(int'(word[25:15])))
+            masked++;
+          else
+            photon(int'(word[25:15]), int'(word[14:3]));
         TYPE_EOG:
           if (frame_open)
             pending[lane].push_back(word);
@@ -245,7 +271,7 @@
         TYPE_CONFIG:
           if (lane == 0) begin
             address = int'(word[18:15]);
-            if (address < NUM_REGS)
+            if (register_address(address))
               registers[address] = word[14:3];
           end
         default: ;
