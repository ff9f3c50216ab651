diff -ruN a/model/edh_model_pkg.sv b/model/edh_model_pkg.sv
--- a/model/edh_model_pkg.sv	2026-12-23 15:48:55.857434784 +0000
+++ b/model/edh_model_pkg.sv	2026-12-23 15:48:55.860389747 +0000
@@ -14,6 +14,7 @@
   localparam int REG_SHOTS        = 3;
   localparam int REG_GROUPS       = 4;
   localparam int REG_INITIAL_STEP = 5;
+  localparam int REG_GATE_GUARD   = 6;
   localparam int REG_MASK         = 8;
 
   localparam int MASK_ENTRIES = 4;
@@ -33,9 +34,14 @@
     return regs;
   endfunction
 
-  // addresses 6 and 7 hold no register
+  // address 7 holds no register
   function automatic bit register_address(int address);
-    return address <= REG_INITIAL_STEP || (address >= REG_MASK && address < REG_MASK + MASK_ENTRIES);
+    return address <= REG_GATE_GUARD || (address >= REG_MASK && address < REG_MASK + MASK_ENTRIES);
+  endfunction
+
+  // the gate guard keeps bit 0 of its value and reads as 0 or 1
+  function automatic logic [11:0] register_value(int address, logic [11:0] value);
+    return (address == REG_GATE_GUARD) ? {11'd0, value[0]} : value;
   endfunction
 
   // zero stands for 4096 in the period and count registers
@@ -272,7 +278,7 @@
           if (lane == 0) begin
             address = int'(word[18:15]);
             if (register_address(address))
-              registers[address] = word[14:3];
+              registers[address] = register_value(address, word[14:3]);
           end
         default: ;
       endcase
