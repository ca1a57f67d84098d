diff -ruN a/tb/sgpm_tb.sv b/tb/sgpm_tb.sv
--- a/tb/sgpm_tb.sv
+++ b/tb/sgpm_tb.sv
@@ -35,7 +35,8 @@
 
   // Release 1.3: CONFIG holds REVISION in bits 11:8 above LANES
   // Release 1.4: REVISION 2, read from the tie cells of u_rev_id
-  localparam logic [3:0]  REVISION      = 4'd2;
+  // Release 1.5: REVISION 3, bits 8 and 9 on their TIEHI
+  localparam logic [3:0]  REVISION      = 4'd3;
 `ifdef BENCH_LANES
   localparam int          LANES         = `BENCH_LANES;
 `else
@@ -43,8 +44,8 @@
 `endif
   localparam logic [31:0] CONFIG_VALUE  = {20'd0, REVISION, 3'd0, 5'(LANES)};
 
-  // Release 1.4: the case files of release 1.3, in the release 1.4 copy
-  localparam string       CASE_DIR      = "build/r14/src/tests/cases/";
+  // Release 1.5: the case files of release 1.3, in the release 1.5 copy
+  localparam string       CASE_DIR      = "build/r15/src/tests/cases/";
 
   // LATENCY counts to the cost's arrival at the selector, so it is one cycle
   // short of the pipeline depth that includes the selector update.
@@ -59,6 +60,17 @@
   localparam int STATUS_BUSY       = 1;
   localparam int STATUS_CORE_RESET = 2;
   localparam int STATUS_HALTED     = 3;
+  // Release 1.5: OR of the five ERROR bits
+  localparam int STATUS_ERROR_ANY  = 4;
+
+  localparam int ERROR_SEQUENCE = 0;
+  localparam int ERROR_MODE     = 1;
+  localparam int ERROR_SLOT     = 2;
+  localparam int ERROR_POSITION = 3;
+  localparam int ERROR_SIZE     = 4;
+
+  // Runs of the MODE CU under back-to-back ERROR clears
+  localparam int MEET_STREAMS = 32;
 
   // ==========================================================================
   // Clocks, resets and ports
@@ -174,6 +186,9 @@
   logic [31:0] rand_state = 32'h1;
   int          latency_expected = LATENCY_16;
 
+  // ERROR bits the bench expects, for STATUS.ERROR_ANY
+  logic [4:0]  error_bits = '0;
+
   function automatic logic [31:0] rand32();
     rand_state = rand_state ^ (rand_state << 13);
     rand_state = rand_state ^ (rand_state >> 17);
@@ -185,6 +200,10 @@
     return (rand32() % 100) < percent;
   endfunction
 
+  function automatic logic [31:0] status_value(logic [3:0] levels);
+    return {27'd0, |error_bits, levels};
+  endfunction
+
   task automatic fail(string message);
     fails++;
     $display("BENCH FAIL %s (test %s, clk cycle %0d)", message, test_name, cycle);
@@ -650,6 +669,8 @@
     for (int i = 0; i < reads; i++) begin
       ahb_read(REG_STATUS, SIZE_WORD, value);
       if (value[STATUS_CORE_RESET]) core_reset_seen = 1'b1;
+      if (value[31:4] !== {27'd0, |error_bits})
+        fail($sformatf("STATUS reads %h during a core reset with ERROR %h expected", value, error_bits));
     end
   endtask
 
@@ -756,6 +777,7 @@
 
   task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
     logic [31:0] value;
+    if (addr == REG_STATUS && !mask[STATUS_ERROR_ANY]) fail({what, ": STATUS mask leaves ERROR_ANY out"});
     ahb_read(addr, SIZE_WORD, value);
     if ((value & mask) !== (expected & mask))
       fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value, expected, mask));
@@ -765,6 +787,7 @@
   task automatic poll_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask,
                           int reads, string what);
     logic [31:0] value;
+    if (addr == REG_STATUS && !mask[STATUS_ERROR_ANY]) fail({what, ": STATUS mask leaves ERROR_ANY out"});
     for (int i = 0; i < reads; i++) begin
       ahb_read(addr, SIZE_WORD, value);
       if ((value & mask) === (expected & mask)) return;
@@ -776,7 +799,7 @@
     logic [31:0] value;
     ahb_write_read(REG_CTRL, SIZE_WORD, 32'h1, value);
     if (value !== 32'h1) fail($sformatf("CTRL reads %h after ENABLE write", value));
-    poll_reg(REG_STATUS, 32'h1, 32'h1, 20, "STATUS.ENABLED after ENABLE");
+    poll_reg(REG_STATUS, status_value(4'h1), 32'h11, 20, "STATUS.ENABLED after ENABLE");
   endtask
 
   // The pipeline after the issue point never stalls, so every candidate
@@ -817,7 +840,7 @@
       fail($sformatf("LATENCY reads %h, expected 1..%0d", value, LATENCY_BOUND));
     check_latency("after the workload");
     if (ctu_cycles > 16000) fail($sformatf("%0d cycles per CTU exceed 16000", ctu_cycles));
-    expect_reg(REG_STATUS, 32'h1, 32'hF, "STATUS after the workload");
+    expect_reg(REG_STATUS, status_value(4'h1), 32'h1F, "STATUS after the workload");
     expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the workload");
 
     // Every workload CU has eight candidates. CUs 8 to 15 of the edge case
@@ -837,7 +860,9 @@
     run_stream(0, n_cu, 200000, "stalls");
     poll_reg(REG_CU_COUNT, n_cu, 32'hFFFF_FFFF, 20, "CU_COUNT after stalls");
     check_latency("after stalls");
-    expect_reg(REG_STATUS, 32'h1, 32'hF, "STATUS after stalls");
+    error_bits = expected_errors[4:0];
+    expect_reg(REG_STATUS, status_value(4'h1), 32'h1F, "STATUS after stalls");
+    expect_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, "ERROR after stalls");
   endtask
 
   task automatic run_core_reset();
@@ -863,7 +888,7 @@
     if (cmd_pos != cmd_end || org_sent != partial)
       fail($sformatf("sources not drained before the reset (cmd %0d/%0d org %0d/%0d)", cmd_pos, cmd_end, org_sent, partial));
     core_reset(split_cu - 1, n_cu, 40);
-    poll_reg(REG_STATUS, 32'h1, 32'hD, 20, "STATUS after the first core reset");
+    poll_reg(REG_STATUS, status_value(4'h1), 32'h1D, 20, "STATUS after the first core reset");
     expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the core reset");
 
     // second reset at a random point with every port busy
@@ -879,7 +904,7 @@
     poll_reg(REG_CU_COUNT, n_cu - restart, 32'hFFFF_FFFF, 20, "CU_COUNT since the last core reset");
     check_latency("since the last core reset");
     expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the core resets");
-    poll_reg(REG_STATUS, 32'h1, 32'hF, 20, "STATUS at the end");
+    poll_reg(REG_STATUS, status_value(4'h1), 32'h1F, 20, "STATUS at the end");
   endtask
 
   task automatic run_fabric_reset();
@@ -902,6 +927,7 @@
 
     // write and read in the first cycle after the release
     hresetn = 1'b1;
+    error_bits = '0;
     ahb_write_read(REG_CTRL, SIZE_WORD, 32'hFFFF_FFFE, value, 1'b1);
     if (value !== 32'h0) fail($sformatf("CTRL reads %h after the fabric reset", value));
     expect_reg(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after the fabric reset");
@@ -909,7 +935,7 @@
     expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the fabric reset");
 
     wait_results(accepted, 50000, "CUs accepted before the fabric reset");
-    poll_reg(REG_STATUS, 32'h0, 32'h3, 40, "STATUS while disabled");
+    poll_reg(REG_STATUS, status_value(4'h0), 32'h13, 40, "STATUS while disabled");
     wait_clk(400);
     if (results != accepted) fail($sformatf("%0d results while disabled, %0d headers accepted", results, accepted));
     $display("fabric reset: %0d CUs finished while disabled", accepted);
@@ -930,7 +956,7 @@
     // reset values
     expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
-    poll_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 8, "STATUS reset");
+    poll_reg(REG_STATUS, status_value(4'h0), 32'hFFFF_FFFF, 8, "STATUS reset");
     expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR reset");
     expect_reg(REG_CU_COUNT, 32'h0, 32'hFFFF_FFFF, "CU_COUNT reset");
     expect_reg(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY reset");
@@ -1009,8 +1035,9 @@
     if (value[7:0] == 0 || value[7:0] > LATENCY_BOUND || value[31:8] != 0)
       fail($sformatf("LATENCY reads %h", value));
     check_latency("after traffic");
+    error_bits = expected_errors[4:0];
     poll_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, 20, "ERROR after traffic");
-    expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after traffic");
+    expect_reg(REG_STATUS, status_value(4'h1), 32'hFFFF_FFFF, "STATUS after traffic");
 
     ahb_write_read(REG_ERROR, SIZE_WORD, 32'h0, value);
     if (value !== expected_errors) fail($sformatf("ERROR reads %h after writing 0", value));
@@ -1022,8 +1049,14 @@
     if (value !== (expected_errors & ~32'hC)) fail($sformatf("ERROR reads %h after clearing POSITION", value));
     ahb_write_read(REG_ERROR, SIZE_WORD, 32'hFFFF_FFFF, value);
     if (value !== 32'h0) fail($sformatf("ERROR reads %h after clearing all", value));
+    error_bits = '0;
     check_ctrl_write(12'h004, SIZE_WORD, 32'h0, 0, "disable at the end");
-    poll_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 20, "STATUS disabled");
+    poll_reg(REG_STATUS, status_value(4'h0), 32'hFFFF_FFFF, 20, "STATUS disabled");
+
+    // Release 1.5: ERROR_ANY
+    check_error_bits();
+    check_clear_meets_event();
+    check_error_fabric_reset();
   endtask
 
   // CU_COUNT read while results arrive never falls and never runs ahead of
@@ -1049,6 +1082,180 @@
     if (value !== {31'h0, expected}) fail($sformatf("CTRL %s: reads %h, expected %0d", what, value, expected));
   endtask
 
+  // ==========================================================================
+  // Release 1.5: ERROR_ANY
+  // ==========================================================================
+
+  // Write ERROR, then read STATUS in the write's data phase and ERROR after it
+  task automatic clear_error(logic [4:0] bits, string what);
+    logic [31:0] upper;
+    logic [31:0] status;
+    logic [31:0] error;
+    upper = rand32();
+    @(negedge hclk);
+    ahb_address(1'b1, REG_ERROR, SIZE_WORD);
+    @(negedge hclk);
+    ahb_address(1'b0, REG_STATUS, SIZE_WORD);
+    ahb_hwdata = {upper[31:5], bits};
+    @(negedge hclk);
+    ahb_address(1'b0, REG_ERROR, SIZE_WORD);
+    ahb_hwdata = rand32();
+    status = ahb_hrdata;
+    @(negedge hclk);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    error = ahb_hrdata;
+
+    error_bits = error_bits & ~bits;
+    if (status[31:4] !== {27'd0, |error_bits})
+      fail($sformatf("%s: STATUS reads %h in the first read after the write, ERROR_ANY expected %0d",
+                     what, status, |error_bits));
+    if (error !== {27'd0, error_bits})
+      fail($sformatf("%s: ERROR reads %h, expected %h", what, error, error_bits));
+  endtask
+
+  // One ERROR bit set alone, then cleared by its own write
+  task automatic error_alone(int index, string name);
+    error_bits = 5'(1 << index);
+    poll_reg(REG_ERROR, {27'd0, error_bits}, 32'hFFFF_FFFF, 20, {"ERROR with ", name, " alone"});
+    expect_reg(REG_STATUS, status_value(4'h0), 32'hFFFF_FFF0, {"STATUS.ERROR_ANY with ", name, " alone"});
+    clear_error(~error_bits, {"clear of every bit but ", name});
+    clear_error(error_bits, {"clear of ", name});
+  endtask
+
+  task automatic resume_after_halt(string what);
+    core_reset(0, 1, 30);
+    wait_results(restart_results + expected_in(0, 1), 20000, what);
+    wait_clk(20);
+  endtask
+
+  // MODE, SLOT and POSITION come from CUs 2 to 4 of the registers case, SIZE
+  // from CU 37 of the edge case and SEQUENCE from a lone candidate beat
+  task automatic check_error_bits();
+    enable_engine();
+
+    // each bit alone
+    run_stream(2, 3, 20000, "MODE event");
+    error_alone(ERROR_MODE, "MODE");
+    run_stream(3, 4, 20000, "SLOT event");
+    error_alone(ERROR_SLOT, "SLOT");
+    run_stream(4, 5, 20000, "POSITION event");
+    error_alone(ERROR_POSITION, "POSITION");
+    halt_command_port(1'b0);
+    error_alone(ERROR_SEQUENCE, "SEQUENCE");
+    resume_after_halt("after the SEQUENCE event");
+    stop_sources();
+    load_case("edge");
+    if (cmd_mem[cu_cmd(37)][61:60] !== 2'd3) fail("CU 37 of the edge case has no reserved size code");
+    run_stream(37, 38, 20000, "SIZE event");
+    error_alone(ERROR_SIZE, "SIZE");
+
+    // all five, kept by a core reset, then cleared one at a time
+    error_bits[ERROR_SIZE] = 1'b1;
+    run_stream(37, 38, 20000, "SIZE event");
+    stop_sources();
+    load_case("registers");
+    error_bits = error_bits | expected_errors[4:0];
+    run_stream(2, 5, 20000, "MODE, SLOT and POSITION events");
+    poll_reg(REG_ERROR, {27'd0, error_bits}, 32'hFFFF_FFFF, 20, "ERROR with four bits");
+    halt_command_port(1'b0);
+    resume_after_halt("after the fifth ERROR bit");
+    expect_reg(REG_ERROR, {27'd0, error_bits}, 32'hFFFF_FFFF, "ERROR after a core reset");
+    poll_reg(REG_STATUS, status_value(4'h1), 32'hFFFF_FFFF, 20, "STATUS after a core reset");
+    clear_error(5'(1 << ERROR_SIZE), "clear of SIZE, first of five");
+    clear_error(5'(1 << ERROR_MODE), "clear of MODE, second of five");
+    clear_error(5'(1 << ERROR_SEQUENCE), "clear of SEQUENCE, third of five");
+    clear_error(5'(1 << ERROR_POSITION), "clear of POSITION, fourth of five");
+    clear_error(5'(1 << ERROR_SLOT), "clear of SLOT, last of five");
+  endtask
+
+  // ERROR is not known while MODE events come, so each STATUS read is judged
+  // against the ERROR read in the next cycle
+  task automatic judge_meet(logic [31:0] status, logic [31:0] error, inout int meets, inout int events);
+    if (status[31:5] !== 27'd0 || (error & ~32'h2) !== 32'h0)
+      fail($sformatf("STATUS %h, ERROR %h while only MODE events come", status, error));
+    if (status[STATUS_ERROR_ANY] === 1'b1 && error[ERROR_MODE] !== 1'b1)
+      fail($sformatf("STATUS %h after a clear, then ERROR %h", status, error));
+    if (status[STATUS_ERROR_ANY] === 1'b1) meets++;
+    if (error[ERROR_MODE] === 1'b1) events++;
+  endtask
+
+  // CU 2 of the registers case raises MODE again and again, while ERROR is
+  // cleared every third or fourth hclk cycle, at random, and STATUS is read
+  // right after each clear. A fixed spacing could lock to the snapshot period
+  // and never meet it. A MODE event that lands on a clear must win, which
+  // STATUS shows as ERROR_ANY at 1.
+  task automatic check_clear_meets_event();
+    logic [31:0] status;
+    bit          streams_done;
+    int          clears;
+    int          meets;
+    int          events;
+    streams_done = 1'b0;
+    clears = 0;
+    meets = 0;
+    events = 0;
+    status = '0;
+    fork
+      begin
+        for (int i = 0; i < MEET_STREAMS; i++) begin
+          run_stream(2, 3, 20000, "MODE repeats");
+          wait_clk(i % 5);
+        end
+        streams_done = 1'b1;
+      end
+      begin
+        @(negedge hclk);
+        while (!streams_done) begin
+          ahb_address(1'b1, REG_ERROR, SIZE_WORD);
+          @(negedge hclk);
+          ahb_address(1'b0, REG_STATUS, SIZE_WORD);
+          ahb_hwdata = 32'h1F;
+          @(negedge hclk);
+          ahb_address(1'b0, REG_ERROR, SIZE_WORD);
+          ahb_hwdata = rand32();
+          status = ahb_hrdata;
+          @(negedge hclk);
+          ahb_hsel = 1'b0;
+          ahb_htrans = 2'b00;
+          judge_meet(status, ahb_hrdata, meets, events);
+          clears++;
+          if (chance(30)) @(negedge hclk);
+        end
+      end
+    join
+    $display("clear meets event: %0d clears, MODE read after %0d of them, kept by its event in %0d",
+             clears, events, meets);
+    if (meets == 0)
+      fail($sformatf("no MODE event met a clear in %0d clears, or the clear won", clears));
+    clear_error(5'h1F, "clear after the MODE repeats");
+  endtask
+
+  // ERROR and ERROR_ANY cleared by hresetn, STATUS read in the first cycle
+  task automatic check_error_fabric_reset();
+    logic [31:0] value;
+    run_stream(2, 5, 20000, "events before hresetn");
+    error_bits = expected_errors[4:0];
+    poll_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, 20, "ERROR before hresetn");
+    expect_reg(REG_STATUS, status_value(4'h1), 32'hFFFF_FFF1, "STATUS before hresetn");
+
+    @(negedge hclk);
+    hresetn = 1'b0;
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    repeat (4) @(negedge hclk);
+    hresetn = 1'b1;
+    error_bits = '0;
+    ahb_read(REG_STATUS, SIZE_WORD, value, 1'b1);
+    if (value[31:4] !== 28'd0)
+      fail($sformatf("STATUS reads %h in the first cycle after hresetn, ERROR_ANY expected 0", value));
+    expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after hresetn");
+    expect_reg(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after hresetn");
+    poll_reg(REG_STATUS, status_value(4'h0), 32'hFFFF_FFFF, 40, "STATUS after hresetn");
+    repeat (40) @(negedge hclk);
+    expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the first snapshots past hresetn");
+  endtask
+
   // A halting segment offers at least two beats past the erroneous one, so
   // that a second beat taken before the port halts is seen.
   function automatic int halt_end(int s);
@@ -1083,7 +1290,8 @@
                          cmd_pos - halt - 1));
         else
           $display("segment %0d: %0d command beats taken after the sequence error", s, cmd_pos - halt - 1);
-        poll_reg(REG_STATUS, 32'h8, 32'h8, 20, "STATUS.HALTED");
+        error_bits[ERROR_SEQUENCE] = 1'b1;
+        poll_reg(REG_STATUS, status_value(4'h8), 32'h18, 20, "STATUS.HALTED");
         poll_reg(REG_ERROR, 32'h1, 32'h1, 20, "ERROR.SEQUENCE");
         check_latency($sformatf("with segment %0d halted", s));
       end
@@ -1096,8 +1304,10 @@
       end
     end
     cmd_quiet_check = 1'b0;
-    poll_reg(REG_STATUS, 32'h0, 32'h8, 20, "STATUS.HALTED after the last core reset");
+    poll_reg(REG_STATUS, status_value(4'h0), 32'h18, 20, "STATUS.HALTED after the last core reset");
+    error_bits = expected_errors[4:0];
     poll_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, 20, "ERROR at the end");
+    expect_reg(REG_STATUS, status_value(4'h0), 32'hFFFF_FFF0, "STATUS.ERROR_ANY at the end");
   endtask
 
   task automatic run_edge();
@@ -1105,7 +1315,9 @@
     set_stalls(5, 20, 5, 20);
     enable_engine();
     run_stream(0, n_cu, 100000, "edge");
+    error_bits = expected_errors[4:0];
     poll_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, 20, "ERROR after the edge cases");
+    poll_reg(REG_STATUS, status_value(4'h1), 32'hFFFF_FFFF, 20, "STATUS after the edge cases");
     poll_reg(REG_CU_COUNT, n_cu, 32'hFFFF_FFFF, 20, "CU_COUNT after the edge cases");
     check_latency("after the edge cases");
   endtask
@@ -1152,7 +1364,7 @@
     if (res_cu != n_cu) fail($sformatf("stream ended at CU %0d of %0d", res_cu, n_cu));
     poll_reg(REG_CU_COUNT, n_cu - restart_cu, 32'hFFFF_FFFF, 20, "CU_COUNT at the end");
     check_latency("at the end");
-    poll_reg(REG_STATUS, 32'h1, 32'hF, 20, "STATUS at the end");
+    poll_reg(REG_STATUS, status_value(4'h1), 32'h1F, 20, "STATUS at the end");
   endtask
 
   // Runs CUs 0 and 1 from a core reset, with the originals held until edge
@@ -1284,7 +1496,7 @@
     fork
       wait_clk(hold);
       begin
-        poll_reg(REG_STATUS, 32'h3, 32'hF, 20, {"STATUS while full, ", what});
+        poll_reg(REG_STATUS, status_value(4'h3), 32'h1F, 20, {"STATUS while full, ", what});
         poll_reg(REG_CU_COUNT, results - restart_results, 32'hFFFF_FFFF, 20, {"CU_COUNT while full, ", what});
         check_latency({"while full, ", what});
         expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {"ERROR while full, ", what});
@@ -1357,7 +1569,7 @@
     poll_reg(REG_CU_COUNT, n_cu - restart_cu, 32'hFFFF_FFFF, 20, "CU_COUNT since the core reset");
     check_latency("after the workload");
     expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the core reset");
-    poll_reg(REG_STATUS, 32'h1, 32'hF, 20, "STATUS after the workload");
+    poll_reg(REG_STATUS, status_value(4'h1), 32'h1F, 20, "STATUS after the workload");
 
     // CU 28 of the edge case has a mode error. Its header waits in the input
     // buffer with its only candidate beat, so ERROR stays 0 until the release.
@@ -1373,9 +1585,10 @@
     if (res_cu != n_cu || results != base + expected_in(8, n_cu))
       fail($sformatf("edge case ended at CU %0d of %0d with %0d results", res_cu, n_cu, results - base));
     poll_reg(REG_CU_COUNT, results - restart_results, 32'hFFFF_FFFF, 20, "CU_COUNT at the end");
+    error_bits = expected_errors[4:0];
     poll_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, 20, "ERROR at the end");
     check_latency("at the end");
-    poll_reg(REG_STATUS, 32'h1, 32'hF, 20, "STATUS at the end");
+    poll_reg(REG_STATUS, status_value(4'h1), 32'h1F, 20, "STATUS at the end");
 
     $display("result_full: queue full for %0d cycles over %0d holds", queue_full_cycles, hold_count);
     if (hold_count != 5 || queue_full_cycles == 0) fail("result queue not filled in every hold");
@@ -1390,8 +1603,7 @@
   // beat and runs CU 0 again from a core reset, so that ENABLE and every
   // STATUS level cross at least twice a round. Without them ENABLE crosses
   // once in most runs and HALTED never.
-  task automatic halt_command_port();
-    logic [31:0] value;
+  task automatic halt_command_port(bit clear = 1'b1);
     int waited = 0;
     stop_sources();
     cmd_pos = cu_cmd(0) + 1;
@@ -1406,16 +1618,17 @@
     end
     stop_sources();
     if (cmd_pos < cmd_end) fail("lone candidate beat not taken");
-    poll_reg(REG_STATUS, 32'h8, 32'h8, 20, "STATUS.HALTED after a lone candidate beat");
-    poll_reg(REG_ERROR, 32'h1, 32'h1, 20, "ERROR.SEQUENCE after a lone candidate beat");
-    ahb_write_read(REG_ERROR, SIZE_WORD, 32'h1, value);
-    if (value[0] !== 1'b0) fail($sformatf("ERROR reads %h after clearing SEQUENCE", value));
+    error_bits[ERROR_SEQUENCE] = 1'b1;
+    poll_reg(REG_STATUS, status_value(4'h8), 32'h18, 20, "STATUS.HALTED after a lone candidate beat");
+    poll_reg(REG_ERROR, {27'd0, error_bits}, 32'hFFFF_FFFF, 20, "ERROR.SEQUENCE after a lone candidate beat");
+    expect_reg(REG_STATUS, status_value(4'h8), 32'hFFFF_FFF8, "STATUS.ERROR_ANY after a lone candidate beat");
+    if (clear) clear_error(5'(1 << ERROR_SEQUENCE), "clear of SEQUENCE");
   endtask
 
   task automatic run_crossing_rounds();
     for (int round = 0; round < CROSSING_ROUNDS; round++) begin
       check_ctrl_write(REG_CTRL, SIZE_WORD, 32'h0, 0, $sformatf("clear in crossing round %0d", round));
-      poll_reg(REG_STATUS, 32'h0, 32'h1, 20, $sformatf("STATUS.ENABLED in crossing round %0d", round));
+      poll_reg(REG_STATUS, status_value(4'h0), 32'h11, 20, $sformatf("STATUS.ENABLED in crossing round %0d", round));
       enable_engine();
       halt_command_port();
       core_reset(0, 1, 30);
@@ -1423,7 +1636,7 @@
       wait_clk(20);
       if (res_cu != 1) fail($sformatf("crossing round %0d ended at CU %0d", round, res_cu));
       poll_reg(REG_CU_COUNT, expected_in(0, 1), 32'hFFFF_FFFF, 20, $sformatf("CU_COUNT in crossing round %0d", round));
-      poll_reg(REG_STATUS, 32'h1, 32'hF, 20, $sformatf("STATUS after crossing round %0d", round));
+      poll_reg(REG_STATUS, status_value(4'h1), 32'h1F, 20, $sformatf("STATUS after crossing round %0d", round));
     end
     $display("crossing rounds: %0d", CROSSING_ROUNDS);
   endtask
