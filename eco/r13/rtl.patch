--- a/rtl/sgpm_regs.sv
+++ b/rtl/sgpm_regs.sv
@@ -45,6 +45,7 @@
   localparam logic [9:0] WORD_CONFIG   = 10'h006;
 
   localparam logic [31:0] ID_VALUE = 32'h5347_504D;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // ==========================================================================
   // Address phase
@@ -178,7 +179,7 @@
         WORD_ERROR:    ahb_hrdata = {27'd0, error};
         WORD_CU_COUNT: ahb_hrdata = cu_count;
         WORD_LATENCY:  ahb_hrdata = {24'd0, latency};
-        WORD_CONFIG:   ahb_hrdata = {27'd0, 5'(LANES)};
+        WORD_CONFIG:   ahb_hrdata = {20'd0, REVISION, 3'd0, 5'(LANES)};
         default:       ahb_hrdata = 32'd0;
       endcase
     end
--- a/rtl/sgpm_select.sv
+++ b/rtl/sgpm_select.sv
@@ -100,6 +100,7 @@
   rank_t   [DEPTH-1:0]       ranked_best;
   rank_t   [DEPTH-1:0]       ranked_second;
   logic    [DEPTH-1:0]       complete;
+  logic    [DEPTH-1:0][2:0]  header_count;
   logic    [PTR_BITS-1:0]    alloc_ptr;
   logic    [PTR_BITS-1:0]    done_ptr;
   logic    [PTR_BITS-1:0]    head_ptr;
@@ -156,6 +157,17 @@
     end
   end
 
+  // Release 1.3: ncand - 1 of each entry's header, in an array of its own so
+  // that no header flop changes its flat index. Written like the header
+  // entries, on the ungated clk.
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < DEPTH; e++) begin
+      if (rh_push && alloc_ptr == PTR_BITS'(e)) begin
+        header_count[e] <= 3'(rh_ncand - 4'd1);
+      end
+    end
+  end
+
   for (genvar e = 0; e < DEPTH; e++) begin : g_entry
     logic entry_clk;
 
@@ -182,15 +194,16 @@
   // Output register
   // ==========================================================================
 
-  function automatic logic [63:0] result_word(header_t h, rank_t b, rank_t s);
-    return {3'b000, h.field_err, h.size, h.x8, h.y8, s.index, s.satd, b.index, b.satd};
+  function automatic logic [63:0] result_word(header_t h, logic [2:0] count, rank_t b, rank_t s);
+    return {count, h.field_err, h.size, h.x8, h.y8, s.index, s.satd, b.index, b.satd};
   endfunction
 
   // Both candidates for the next output word come from flops, so the late
   // res_ready only picks between them.
-  assign entry_now   = result_word(header[head_ptr], ranked_best[head_ptr], ranked_second[head_ptr]);
-  assign entry_after = result_word(header[head_ptr + 1'b1], ranked_best[head_ptr + 1'b1],
-                                   ranked_second[head_ptr + 1'b1]);
+  assign entry_now   = result_word(header[head_ptr], header_count[head_ptr], ranked_best[head_ptr],
+                                   ranked_second[head_ptr]);
+  assign entry_after = result_word(header[head_ptr + 1'b1], header_count[head_ptr + 1'b1],
+                                   ranked_best[head_ptr + 1'b1], ranked_second[head_ptr + 1'b1]);
 
   always_ff @(posedge clk) begin
     if (out_load) begin
