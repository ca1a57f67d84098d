--- a/tb/sgpm_tb.sv
+++ b/tb/sgpm_tb.sv
@@ -33,6 +33,18 @@
   localparam logic [31:0] ID_VALUE      = 32'h5347_504D;
   localparam int          LATENCY_BOUND = 22;
 
+  // Release 1.3: CONFIG holds REVISION in bits 11:8 above LANES
+  localparam logic [3:0]  REVISION      = 4'd1;
+`ifdef BENCH_LANES
+  localparam int          LANES         = `BENCH_LANES;
+`else
+  localparam int          LANES         = 16;
+`endif
+  localparam logic [31:0] CONFIG_VALUE  = {20'd0, REVISION, 3'd0, 5'(LANES)};
+
+  // Case files of release 1.3, in the patched copy of the sources
+  localparam string       CASE_DIR      = "build/eco_r13/src/tests/cases/";
+
   // LATENCY counts to the cost's arrival at the selector, so it is one cycle
   // short of the pipeline depth that includes the selector update.
   localparam int          LATENCY_16    = 16;
@@ -159,7 +171,6 @@
   longint      hclk_cycle = 0;
   longint      watchdog_cycles = 600000;
   logic [31:0] rand_state = 32'h1;
-  int          lanes = 16;
   int          latency_expected = LATENCY_16;
 
   function automatic logic [31:0] rand32();
@@ -218,9 +229,15 @@
   int n_segments;
   logic [31:0] expected_errors;
 
+  // Results by candidate count: expected in the cases loaded, and checked
+  int ncand_cases [16];
+  int ncand_seen  [16];
+  int core_resets         = 0;
+  int results_after_reset = 0;
+
   task automatic load_case(string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {CASE_DIR, name};
     for (int i = 0; i < META_MAX; i++) meta_mem[i] = '0;
     $readmemh({base, ".meta.hex"}, meta_mem);
     $readmemh({base, ".cmd.hex"}, cmd_mem);
@@ -239,6 +256,10 @@
     end
     $display("case %s: %0d CUs, %0d command, %0d neighbour, %0d original beats",
              name, n_cu, n_cmd, n_nbr, n_org);
+    for (int i = 0; i < n_cu; i++) begin
+      if (cu_ncand(i) < 1 || cu_ncand(i) > 8) fail($sformatf("case %s: CU %0d has ncand %0d", name, i, cu_ncand(i)));
+      else if (cu_expect(i)) ncand_cases[cu_ncand(i)]++;
+    end
   endtask
 
   function automatic logic [63:0] cu_result(int i);
@@ -511,6 +532,11 @@
                      data[25:23], data[22:0], data[51:49], data[48:26], data[60],
                      expected[25:23], expected[22:0], expected[51:49], expected[48:26], expected[60]));
     end
+    if (data[63:61] !== 3'(cu_ncand(res_cu) - 1))
+      fail($sformatf("CU %0d count %0d in result bits 63:61, expected ncand - 1 = %0d",
+                     res_cu, data[63:61], cu_ncand(res_cu) - 1));
+    ncand_seen[cu_ncand(res_cu)]++;
+    if (core_resets > 0) results_after_reset++;
     result_cycle[res_cu] = cycle + 1;
     res_cu++;
     results++;
@@ -634,6 +660,7 @@
     stop_sources();
     @(negedge clk);
     rst_n = 1'b0;
+    core_resets++;
     cmd_quiet_check = 1'b0;
     reset_low_edge = cycle + 1;
     reset_high_edge = 64'h7FFF_FFFF_FFFF;
@@ -700,8 +727,9 @@
     ahb_hwdata = data;
   endtask
 
-  task automatic ahb_read(logic [11:0] addr, logic [2:0] size, output logic [31:0] data);
-    @(negedge hclk);
+  task automatic ahb_read(logic [11:0] addr, logic [2:0] size, output logic [31:0] data,
+                          input bit now = 1'b0);
+    if (!now) @(negedge hclk);
     ahb_address(1'b0, addr, size);
     @(negedge hclk);
     ahb_hsel = 1'b0;
@@ -773,7 +801,9 @@
   task automatic run_workload();
     logic [31:0] value;
     longint ctu_cycles;
+    int workload_cus;
     load_case("workload");
+    workload_cus = n_cu;
     set_stalls(0, 0, 0, 0);
     enable_engine();
     run_stream(0, n_cu, 200000, "workload");
@@ -788,6 +818,14 @@
     if (ctu_cycles > 16000) fail($sformatf("%0d cycles per CTU exceed 16000", ctu_cycles));
     expect_reg(REG_STATUS, 32'h1, 32'hF, "STATUS after the workload");
     expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the workload");
+
+    // Every workload CU has eight candidates. CUs 8 to 15 of the edge case
+    // hold one to eight, without field errors.
+    stop_sources();
+    load_case("edge");
+    run_stream(8, 16, 20000, "candidate counts");
+    poll_reg(REG_CU_COUNT, workload_cus + 8, 32'hFFFF_FFFF, 20, "CU_COUNT after the candidate counts");
+    expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the candidate counts");
   endtask
 
   task automatic run_stalls();
@@ -865,6 +903,7 @@
     hresetn = 1'b1;
     ahb_write_read(REG_CTRL, SIZE_WORD, 32'hFFFF_FFFE, value, 1'b1);
     if (value !== 32'h0) fail($sformatf("CTRL reads %h after the fabric reset", value));
+    expect_reg(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after the fabric reset");
     expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the fabric reset");
     expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the fabric reset");
 
@@ -894,7 +933,7 @@
     expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR reset");
     expect_reg(REG_CU_COUNT, 32'h0, 32'hFFFF_FFFF, "CU_COUNT reset");
     expect_reg(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY reset");
-    expect_reg(REG_CONFIG, lanes, 32'hFFFF_FFFF, "CONFIG");
+    expect_reg(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG");
 
     // RAZ/WI and read-only registers
     foreach (unused[i]) begin
@@ -905,7 +944,7 @@
       if (addr != REG_CTRL && addr != REG_ERROR) ahb_write(addr, SIZE_WORD, 32'hFFFF_FFFF);
     end
     expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
-    expect_reg(REG_CONFIG, lanes, 32'hFFFF_FFFF, "CONFIG after a write");
+    expect_reg(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after a write");
     expect_reg(REG_CU_COUNT, 32'h0, 32'hFFFF_FFFF, "CU_COUNT after a write");
     expect_reg(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY after a write");
     expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writes elsewhere");
@@ -913,6 +952,8 @@
     if (value[31:16] !== ID_VALUE[31:16]) fail($sformatf("halfword read of ID gives %h", value));
     ahb_read(REG_ID + 12'h1, SIZE_BYTE, value);
     if (value[15:8] !== ID_VALUE[15:8]) fail($sformatf("byte read of ID gives %h", value));
+    ahb_read(REG_CONFIG + 12'h1, SIZE_BYTE, value);
+    if (value[15:8] !== CONFIG_VALUE[15:8]) fail($sformatf("byte read of CONFIG.REVISION gives %h", value));
 
     // sizes and byte lanes of a write, each read back at once
     check_ctrl_write(12'h004, SIZE_BYTE, 32'h0000_0001, 1, "byte lane 0");
@@ -1387,11 +1428,31 @@
   endtask
 
   // ==========================================================================
+  // Candidate counts seen
+  // ==========================================================================
+
+  // A run must see one and eight candidates wherever its cases hold them,
+  // and the workload run must see both.
+  task automatic check_counts();
+    string line;
+    line = "ncand seen:";
+    for (int k = 1; k <= 8; k++) line = {line, $sformatf(" %0d:%0d", k, ncand_seen[k])};
+    $display("%s, %0d results after %0d core resets", line, results_after_reset, core_resets);
+    for (int k = 1; k <= 8; k++) begin
+      if ((k == 1 || k == 8) && ncand_seen[k] == 0 && (ncand_cases[k] > 0 || test_name == "workload"))
+        fail($sformatf("no result with %0d candidates taken, the cases hold %0d", k, ncand_cases[k]));
+    end
+    if (core_resets > 0 && results_after_reset == 0) fail("no result taken after a core reset");
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
   initial begin
     logic [31:0] config_value;
+    logic [31:0] config_first;
+    bit          config_first_done;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     rand_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
@@ -1402,15 +1463,30 @@
     hresetn = 1'b0;
     repeat (8) @(negedge hclk);
     hresetn = 1'b1;
+
+    // CONFIG read with its address phase in the first hclk cycle out of
+    // reset. It runs beside the core reset release so that rst_n keeps the
+    // timing of releases 1.0 to 1.2.
+    config_first = '0;
+    config_first_done = 1'b0;
+    fork
+      begin
+        ahb_read(REG_CONFIG, SIZE_WORD, config_first, 1'b1);
+        config_first_done = 1'b1;
+      end
+    join_none
     @(negedge clk);
     rst_n = 1'b1;
     wait_clk(8);
     bench_live = 1'b1;
+    if (!config_first_done || config_first !== CONFIG_VALUE)
+      fail($sformatf("CONFIG reads %h in the first cycle after hresetn, expected %h", config_first, CONFIG_VALUE));
 
     ahb_read(REG_CONFIG, SIZE_WORD, config_value);
-    lanes = int'(config_value);
-    if (lanes != 16 && lanes != 8) fail($sformatf("CONFIG reads %h, expected 16 or 8", config_value));
-    latency_expected = (lanes == 8) ? LATENCY_8 : LATENCY_16;
+    if (config_value !== CONFIG_VALUE)
+      fail($sformatf("CONFIG reads %h, expected %h (LANES %0d, REVISION %0d)",
+                     config_value, CONFIG_VALUE, LANES, REVISION));
+    latency_expected = (LANES == 8) ? LATENCY_8 : LATENCY_16;
 
     case (test_name)
       "workload":     run_workload();
@@ -1426,6 +1502,8 @@
       default:        fail({"unknown test ", test_name});
     endcase
     if ($test$plusargs("hclk_ns=")) run_crossing_rounds();
+    expect_reg(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG at the end of the run");
+    check_counts();
     finish_run();
   end
 
