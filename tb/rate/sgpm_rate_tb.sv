// ----------------------------------------------------------------------------
// sgpm_rate_tb.sv : result interval of the angular predictor
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sgpm_rate_tb;

  // ==========================================================================
  // Sizes, intervals and register map
  // ==========================================================================

  localparam int     CMD_MAX   = 1024;
  localparam int     NBR_MAX   = 2048;
  localparam int     ORG_MAX   = 2048;
  localparam int     CU_MAX    = 256;
  localparam int     META_MAX  = 64;
  localparam int     MAX_FAILS = 16;
  localparam longint WATCHDOG  = 100000;

  // Results of a stream before its intervals are counted, and the interval
  // of four angles at 8x8, 16x16 and 32x32
  localparam int     SETTLE       = 4;
  localparam int     INTERVAL [3] = '{37, 133, 517};

  localparam real    CLK_PERIOD  = 1.0;
  localparam real    HCLK_PERIOD = 2.0;
  localparam real    HCLK_PHASE  = 0.37;

  localparam logic [11:0] REG_CTRL     = 12'h004;
  localparam logic [11:0] REG_ERROR    = 12'h00C;
  localparam logic [11:0] REG_CU_COUNT = 12'h010;
  localparam logic [11:0] REG_LATENCY  = 12'h014;
  localparam logic [11:0] REG_CONFIG   = 12'h018;

  localparam logic [2:0]  SIZE_WORD    = 3'd2;

  // LATENCY at 16 and at 8 lanes
  localparam int          LATENCY_16   = 16;
  localparam int          LATENCY_8    = 17;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data  = '0;
  logic         nbr_valid = 1'b0;
  logic         nbr_ready;
  logic [79:0]  nbr_data  = '0;
  logic         org_valid = 1'b0;
  logic         org_ready;
  logic [159:0] org_data  = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = SIZE_WORD;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic [15:0]  scan_out;

`ifdef BENCH_LANES
  sgpm #(.LANES(`BENCH_LANES)) dut (
`else
  sgpm dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .nbr_valid     (nbr_valid),
    .nbr_ready     (nbr_ready),
    .nbr_data      (nbr_data),
    .org_valid     (org_valid),
    .org_ready     (org_ready),
    .org_data      (org_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Run state and failure reporting
  // ==========================================================================

  int     fails = 0;
  longint cycle = 0;

  task automatic fail(string message);
    fails++;
    $display("BENCH FAIL %s (clk cycle %0d)", message, cycle);
    $error("%s", message);
    if (fails >= MAX_FAILS) finish_run();
  endtask

  task automatic finish_run();
    $display("run length: %0d clk cycles", cycle);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in the rate test", fails);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog after %0d clk cycles", cycle);
      $error("watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  meta_mem [0:META_MAX-1];
  logic [63:0]  cmd_mem  [0:CMD_MAX-1];
  logic [79:0]  nbr_mem  [0:NBR_MAX-1];
  logic [159:0] org_mem  [0:ORG_MAX-1];
  logic [127:0] cu_mem   [0:CU_MAX-1];

  string case_dir;
  int    n_cmd;
  int    n_nbr;
  int    n_org;
  int    n_cu;

  task automatic load_case(string name);
    string base;
    base = {case_dir, name};
    for (int i = 0; i < META_MAX; i++) meta_mem[i] = '0;
    $readmemh({base, ".meta.hex"}, meta_mem);
    $readmemh({base, ".cmd.hex"}, cmd_mem);
    $readmemh({base, ".nbr.hex"}, nbr_mem);
    $readmemh({base, ".org.hex"}, org_mem);
    $readmemh({base, ".cu.hex"}, cu_mem);
    n_cmd = meta_mem[0];
    n_nbr = meta_mem[1];
    n_org = meta_mem[2];
    n_cu = meta_mem[3];
    if (n_cu == 0 || n_cu > CU_MAX || n_cmd > CMD_MAX || n_nbr > NBR_MAX || n_org > ORG_MAX
        || meta_mem[5] != 2) begin
      fail({"case files missing, too large or without two segments: ", base});
      finish_run();
    end
    $display("case %s: %0d CUs, %0d command, %0d neighbour, %0d original beats",
             name, n_cu, n_cmd, n_nbr, n_org);
  endtask

  function automatic logic [63:0] cu_result(int i);
    return cu_mem[i][63:0];
  endfunction

  function automatic int cu_cmd(int i);
    return (i >= n_cu) ? n_cmd : int'(cu_mem[i][79:64]);
  endfunction

  function automatic int cu_nbr(int i);
    return (i >= n_cu) ? n_nbr : int'(cu_mem[i][95:80]);
  endfunction

  function automatic int cu_org(int i);
    return int'(cu_mem[i][111:96]);
  endfunction

  function automatic int cu_words(int i);
    return int'(cu_mem[i][119:112]);
  endfunction

  function automatic int cu_ncand(int i);
    return int'(cu_mem[i][123:120]);
  endfunction

  function automatic int seg_first(int s);
    return meta_mem[6 + 3 * s];
  endfunction

  function automatic int seg_last(int s);
    return meta_mem[7 + 3 * s];
  endfunction

  // ==========================================================================
  // Sources and result checker (clk domain)
  // ==========================================================================
  // Driven and sampled at the falling edge. Every source offers a beat in
  // each cycle and every result is taken at once.

  bit     sources_on = 1'b0;
  int     cmd_pos    = 0;
  int     cmd_end    = 0;
  bit     cmd_fire   = 1'b0;
  int     nbr_pos    = 0;
  int     nbr_end    = 0;
  bit     nbr_fire   = 1'b0;
  int     org_cu     = 0;
  int     org_cand   = 0;
  int     org_word   = 0;
  int     org_cu_end = 0;
  bit     org_fire   = 1'b0;
  int     res_cu     = 0;
  int     res_cu_end = 0;
  int     results    = 0;
  longint result_cycle [CU_MAX];

  always @(negedge clk) begin
    if (cmd_fire) cmd_pos++;
    cmd_valid = sources_on && cmd_pos < cmd_end;
    cmd_data = cmd_valid ? cmd_mem[cmd_pos] : '0;
    cmd_fire = cmd_valid && cmd_ready;
  end

  always @(negedge clk) begin
    if (nbr_fire) nbr_pos++;
    nbr_valid = sources_on && nbr_pos < nbr_end;
    nbr_data = nbr_valid ? nbr_mem[nbr_pos] : '0;
    nbr_fire = nbr_valid && nbr_ready;
  end

  // originals of a CU are stored once and sent once per candidate
  always @(negedge clk) begin
    if (org_fire) begin
      org_word++;
      if (org_word == cu_words(org_cu)) begin
        org_word = 0;
        org_cand++;
        if (org_cand == cu_ncand(org_cu)) begin
          org_cand = 0;
          org_cu++;
        end
      end
    end
    org_valid = sources_on && org_cu < org_cu_end;
    org_data = org_valid ? org_mem[cu_org(org_cu) + org_word] : '0;
    org_fire = org_valid && org_ready;
  end

  always @(negedge clk) begin
    if (res_valid && res_ready) check_result(res_data);
  end

  task automatic check_result(logic [63:0] data);
    logic [63:0] expected;
    if (res_cu >= res_cu_end) begin
      fail($sformatf("unexpected result %h", data));
      return;
    end
    expected = cu_result(res_cu);
    if (data !== expected)
      fail($sformatf("CU %0d result %h, expected %h (best %0d/%0d, model best %0d/%0d)",
                     res_cu, data, expected, data[25:23], data[22:0], expected[25:23], expected[22:0]));
    result_cycle[res_cu] = cycle + 1;
    res_cu++;
    results++;
  endtask

  // Positions change only at a rising edge with the sources stopped
  task automatic start_sources(int first, int last);
    @(posedge clk);
    sources_on = 1'b0;
    cmd_pos = cu_cmd(first);
    cmd_end = cu_cmd(last);
    nbr_pos = cu_nbr(first);
    nbr_end = cu_nbr(last);
    org_cu = first;
    org_cand = 0;
    org_word = 0;
    org_cu_end = last;
    res_cu = first;
    res_cu_end = last;
    sources_on = 1'b1;
  endtask

  task automatic stop_sources();
    @(posedge clk);
    sources_on = 1'b0;
    @(posedge clk);
  endtask

  // ==========================================================================
  // AHB-Lite master (hclk domain)
  // ==========================================================================

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = addr;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = addr;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  // registers that cross by a snapshot are polled until they settle
  task automatic poll_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      ahb_read(addr, value);
      if (value === expected) return;
    end
    fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Runs segment s of the loaded case and returns the interval between its
  // results once settled, or -1 if the intervals differ.
  task automatic rate_stream(int s, string what, output int interval);
    int first;
    int last;
    int base;
    int step;
    int low;
    int high;
    int waited;
    first = seg_first(s);
    last = seg_last(s);
    base = results;
    interval = -1;
    start_sources(first, last);
    waited = 0;
    while (results < base + last - first && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (results != base + last - first) begin
      fail($sformatf("%s: %0d of %0d results", what, results - base, last - first));
      return;
    end
    if (last - first < SETTLE + 3) return;

    low = int'(result_cycle[first + SETTLE + 1] - result_cycle[first + SETTLE]);
    high = low;
    for (int i = first + SETTLE + 2; i < last; i++) begin
      step = int'(result_cycle[i] - result_cycle[i - 1]);
      if (step < low) low = step;
      if (step > high) high = step;
    end
    if (low != high) fail($sformatf("%s: results %0d to %0d cycles apart", what, low, high));
    else interval = low;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // Each case holds two streams of fourteen one-candidate CUs of one size,
  // the first with modes of angle 0 and above, the second with negative
  // angles only. The predictor writes eight samples a cycle whatever the
  // angle, so both streams must give the same interval.
  initial begin
    logic [31:0] config_value;
    int lanes;
    int normal;
    int negative;
    int total;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/";

    // both resets, then ENABLE
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    ahb_read(REG_CONFIG, config_value);
    lanes = int'(config_value[4:0]);
    if (lanes != 16 && lanes != 8) fail($sformatf("CONFIG reads %h, expected 16 or 8 lanes", config_value));
    $display("rate test: %0d lanes, cases from %s", lanes, case_dir);
    ahb_write(REG_CTRL, 32'h1);
    total = 0;

    // four angles at every size
    for (int size = 0; size < 3; size++) begin
      stop_sources();
      load_case($sformatf("pred_rate_%0d", 8 << size));
      rate_stream(0, $sformatf("%0dx%0d stream A", 8 << size, 8 << size), normal);
      rate_stream(1, $sformatf("%0dx%0d stream B", 8 << size, 8 << size), negative);
      total += n_cu;
      $display("interval %0dx%0d A %0d B %0d", 8 << size, 8 << size, normal, negative);
      if (normal != INTERVAL[size])
        fail($sformatf("%0dx%0d stream A: interval %0d, expected %0d", 8 << size, 8 << size, normal,
                       INTERVAL[size]));
      if (negative != normal)
        fail($sformatf("%0dx%0d stream B: interval %0d, stream A %0d", 8 << size, 8 << size, negative, normal));
    end

    // one angle at 32x32
    stop_sources();
    load_case("pred_rate_single");
    rate_stream(0, "32x32 one angle A", normal);
    rate_stream(1, "32x32 one angle B", negative);
    total += n_cu;
    $display("interval 32x32 one angle A %0d B %0d", normal, negative);
    if (normal < 0 || negative != normal)
      fail($sformatf("32x32 one angle: interval %0d with negative angles, %0d without", negative, normal));

    poll_reg(REG_CU_COUNT, total, "CU_COUNT after the rate streams");
    poll_reg(REG_ERROR, 32'h0, "ERROR after the rate streams");
    poll_reg(REG_LATENCY, (lanes == 8) ? LATENCY_8 : LATENCY_16, "LATENCY after the rate streams");
    finish_run();
  end

endmodule
