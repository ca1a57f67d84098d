diff -ruN a/rtl/sgpm_regs.sv b/rtl/sgpm_regs.sv
--- a/rtl/sgpm_regs.sv
+++ b/rtl/sgpm_regs.sv
@@ -46,7 +46,8 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5347_504D;
   // Release 1.4: REVISION 2, each bit from a tie cell of u_rev_id
-  localparam logic [3:0]  REVISION = 4'd2;
+  // Release 1.5: REVISION 3, bit 0 moved to the TIEHI of its pair
+  localparam logic [3:0]  REVISION = 4'd3;
 
   // ==========================================================================
   // Address phase
@@ -195,7 +196,8 @@
       case (data_word)
         WORD_ID:       ahb_hrdata = ID_VALUE;
         WORD_CTRL:     ahb_hrdata = {31'd0, ctrl_enable};
-        WORD_STATUS:   ahb_hrdata = {28'd0, status};
+        // Release 1.5: bit 4 is ERROR_ANY, 1 while any ERROR bit is 1
+        WORD_STATUS:   ahb_hrdata = {27'd0, |error, status};
         WORD_ERROR:    ahb_hrdata = {27'd0, error};
         WORD_CU_COUNT: ahb_hrdata = cu_count;
         WORD_LATENCY:  ahb_hrdata = {24'd0, latency};
