// ----------------------------------------------------------------------------
// sgpm_tb.sv : self-checking testbench of the search engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sgpm_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int  CMD_MAX   = 1024;
  localparam int  NBR_MAX   = 2048;
  localparam int  ORG_MAX   = 2048;
  localparam int  CU_MAX    = 256;
  localparam int  META_MAX  = 64;
  localparam int  MAX_FAILS = 8;
  localparam int  SNAPSHOT_READS = 200;
  localparam int  CROSSING_ROUNDS = 8;

  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE  = 0.37;

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CTRL     = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_ERROR    = 12'h00C;
  localparam logic [11:0] REG_CU_COUNT = 12'h010;
  localparam logic [11:0] REG_LATENCY  = 12'h014;
  localparam logic [11:0] REG_CONFIG   = 12'h018;

  localparam logic [31:0] ID_VALUE      = 32'h5347_504D;
  localparam int          LATENCY_BOUND = 22;

  // LATENCY counts to the cost's arrival at the selector, so it is one cycle
  // short of the pipeline depth that includes the selector update.
  localparam int          LATENCY_16    = 16;
  localparam int          LATENCY_8     = 17;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam int STATUS_ENABLED    = 0;
  localparam int STATUS_BUSY       = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_HALTED     = 3;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real period_ns;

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
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A fabric period of an odd number of picoseconds moves the phase of hclk
  // against clk at every fabric cycle and reaches each picosecond alignment
  // once in 1,000 cycles. The high phase takes the odd picosecond.
  real hclk_period_ns;
  real hclk_high_ns;

  initial begin
    if (!$value$plusargs("hclk_ns=%f", hclk_period_ns)) hclk_period_ns = HCLK_PERIOD;
    if (hclk_period_ns < HCLK_PERIOD) $fatal(1, "hclk period %0.3f ns is shorter than %0.3f ns", hclk_period_ns, HCLK_PERIOD);
    hclk_high_ns = $ceil(hclk_period_ns * 500.0 - 0.01) / 1000.0;
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(hclk_high_ns);
      hclk = 1'b0;
      #(hclk_period_ns - hclk_high_ns);
    end
  end

  // ==========================================================================
  // Run state, random numbers and failure reporting
  // ==========================================================================

  string       test_name;
  int          seed;
  int          fails = 0;
  longint      cycle = 0;
  longint      hclk_cycle = 0;
  longint      watchdog_cycles = 600000;
  logic [31:0] rand_state = 32'h1;
  int          lanes = 16;
  int          latency_expected = LATENCY_16;

  function automatic logic [31:0] rand32();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  task automatic fail(string message);
    fails++;
    $display("BENCH FAIL %s (test %s, clk cycle %0d)", message, test_name, cycle);
    $error("%s", message);
    if (fails >= MAX_FAILS) finish_run();
  endtask

  task automatic finish_run();
    $display("run length: %0d clk cycles, %0d hclk cycles", cycle, hclk_cycle);
    if (fails == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in test %s", fails, test_name);
    end
    $finish;
  endtask

  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d clk cycles (test %s)", cycle, test_name);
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

  int n_cmd;
  int n_nbr;
  int n_org;
  int n_cu;
  int n_segments;
  logic [31:0] expected_errors;

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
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
    expected_errors = meta_mem[4];
    n_segments = meta_mem[5];
    if (n_cu == 0 || n_cu > CU_MAX || n_cmd > CMD_MAX || n_nbr > NBR_MAX || n_org > ORG_MAX) begin
      fail({"case files missing or too large: ", base});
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

  function automatic bit cu_expect(int i);
    return cu_mem[i][124];
  endfunction

  function automatic int seg_first(int s);
    return meta_mem[6 + 3 * s];
  endfunction

  function automatic int seg_last(int s);
    return meta_mem[7 + 3 * s];
  endfunction

  function automatic int seg_halt(int s);
    return meta_mem[8 + 3 * s];
  endfunction

  // ==========================================================================
  // Result queue occupancy, inferred at the ports
  // ==========================================================================
  // A CU holds a place in the result queue from its first prediction read
  // until its result is taken. Every read pops one original beat. Once the
  // original queue has filled (org_ready low after four beats taken), and as
  // long as an original is offered whenever org_ready is high, it holds 3
  // beats when org_ready is high and 4 when it is low. The reads issued are
  // then the originals taken less 3 or 4, and a CU has had its first read
  // once they pass its first original. A core reset empties the queue at the
  // third edge that samples rst_n low (E+2).

  bit     queue_watch       = 1'b0;
  bit     queue_restart     = 1'b0;
  bit     queue_steady      = 1'b0;
  int     queue_first       = 0;
  int     queue_org         = 0;
  int     queue_reads       = 0;
  int     queue_started     = 0;
  int     queue_next_org    = 0;
  int     queue_taken       = 0;
  int     queue_used        = 0;
  longint queue_full_cycles = 0;
  longint queue_full_edge   = 0;
  longint cmd_take_edge     = 0;
  longint nbr_take_edge     = 0;
  longint org_take_edge     = 0;
  longint org_resume_edge   = 0;
  int     reset_edges       = 0;
  bit     cmd_ready_seen    = 1'b0;
  bit     nbr_ready_seen    = 1'b0;
  bit     org_ready_seen    = 1'b0;
  bit     res_valid_seen    = 1'b0;

  // Outputs are taken at the falling edge, so a netlist cannot race the count
  always @(negedge clk) begin
    cmd_ready_seen <= cmd_ready;
    nbr_ready_seen <= nbr_ready;
    org_ready_seen <= org_ready;
    res_valid_seen <= res_valid;
  end

  always @(posedge clk) begin
    int reads;
    int index;
    if (queue_restart) begin
      queue_restart  = 1'b0;
      queue_steady   = 1'b0;
      queue_org      = 0;
      queue_reads    = 0;
      queue_started  = 0;
      queue_next_org = 0;
      queue_taken    = 0;
      queue_used     = 0;
    end
    if (queue_watch) begin
      if (reset_edges >= 3) queue_steady = 1'b0;
      if (!queue_steady && !org_ready_seen && org_valid && queue_org >= 4 && reset_edges == 0)
        queue_steady = 1'b1;
      if (queue_steady) begin
        reads = queue_org - (org_ready_seen ? 3 : 4);
        if (reads < queue_reads) fail($sformatf("inferred reads fell from %0d to %0d", queue_reads, reads));
        queue_reads = reads;
        index = queue_first + queue_started;
        while (index < n_cu && queue_next_org < queue_reads) begin
          queue_next_org += cu_words(index) * cu_ncand(index);
          queue_started++;
          index++;
        end
        queue_used = queue_started - queue_taken;
        if (queue_used > 8 || queue_used < 0)
          fail($sformatf("inferred result queue holds %0d CUs", queue_used));
        if (queue_used == 8) begin
          if (queue_full_edge == 0) queue_full_edge = cycle;
          queue_full_cycles++;
        end
      end
      if (org_valid && org_ready_seen) begin
        queue_org++;
        org_take_edge = cycle + 1;
        if (org_resume_edge < 0) org_resume_edge = cycle + 1;
      end
      if (cmd_valid && cmd_ready_seen) cmd_take_edge = cycle + 1;
      if (nbr_valid && nbr_ready_seen) nbr_take_edge = cycle + 1;
      if (res_valid_seen && res_ready) queue_taken++;
      if (org_ready_seen && !org_valid) queue_steady = 1'b0;
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  // Ports while the streams are stopped
  bit          stop_check     = 1'b0;
  bit          nbr_stop_check = 1'b0;
  logic [63:0] held_result    = '0;

  always @(negedge clk) begin
    if (stop_check) begin
      if (cmd_ready || org_ready || (nbr_stop_check && nbr_ready))
        fail($sformatf("ready high with the result queue full (cmd %b nbr %b org %b)",
                       cmd_ready, nbr_ready, org_ready));
      if (res_valid !== 1'b1 || res_data !== held_result)
        fail($sformatf("held result changed: res_valid %b res_data %h, expected %h",
                       res_valid, res_data, held_result));
    end
  end

  // ==========================================================================
  // Sources and result checker (clk domain)
  // ==========================================================================
  // Every clk-domain signal is driven and sampled at the falling edge, so the
  // bench never races the design at the rising edge, in RTL or in netlists.
  // A handshake seen at a falling edge completes at the next rising edge.

  // Every variable starts at a known value, because netlist runs fill
  // uninitialised bench variables at random.
  bit  bench_live = 1'b0;
  bit  traffic_done = 1'b0;
  bit  sources_on = 1'b0;
  int  cmd_stall  = 0;
  int  nbr_stall  = 0;
  int  org_stall  = 0;
  int  res_stall  = 0;

  int  cmd_pos    = 0;
  int  cmd_end    = 0;
  bit  cmd_fire   = 1'b0;
  int  nbr_pos    = 0;
  int  nbr_end    = 0;
  bit  nbr_fire   = 1'b0;
  int  org_cu     = 0;
  int  org_cand   = 0;
  int  org_word   = 0;
  int  org_cu_end = 0;
  int  org_sent   = 0;
  int  org_limit  = 0;
  bit  org_fire   = 1'b0;
  longint org_release = 0;

  int  res_cu     = 0;
  int  res_cu_end = 0;
  int  results    = 0;
  int  headers    = 0;
  longint first_cmd_cycle = -1;
  longint last_res_cycle  = 0;
  longint result_cycle [CU_MAX];

  bit  header_block    = 1'b0;
  bit  cmd_quiet_check = 1'b0;
  bit  res_hold        = 1'b0;

  always @(negedge clk) begin
    if (cmd_fire) begin
      if (cmd_data[63:62] == 2'b01) headers++;
      if (first_cmd_cycle < 0) first_cmd_cycle = cycle + 1;
      if (header_block && cmd_data[63:62] == 2'b01) fail("header accepted while ENABLE is low");
      cmd_pos++;
    end
    if (cmd_valid && !cmd_fire && sources_on) begin
      cmd_valid = 1'b1;
    end else if (sources_on && cmd_pos < cmd_end && !chance(cmd_stall)) begin
      cmd_valid = 1'b1;
      cmd_data = cmd_mem[cmd_pos];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = {rand32(), rand32()};
    end
    cmd_fire = cmd_valid && cmd_ready;
    if (cmd_quiet_check && cmd_ready) fail("cmd_ready high while the command unit is halted");
  end

  always @(negedge clk) begin
    if (nbr_fire) nbr_pos++;
    if (nbr_valid && !nbr_fire && sources_on) begin
      nbr_valid = 1'b1;
    end else if (sources_on && nbr_pos < nbr_end && !chance(nbr_stall)) begin
      nbr_valid = 1'b1;
      nbr_data = nbr_mem[nbr_pos];
    end else begin
      nbr_valid = 1'b0;
      nbr_data = {rand32(), rand32(), rand32()};
    end
    nbr_fire = nbr_valid && nbr_ready;
  end

  // originals of a CU are stored once and sent once per candidate
  always @(negedge clk) begin
    if (org_fire) begin
      org_sent++;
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
    if (org_valid && !org_fire && sources_on) begin
      org_valid = 1'b1;
    end else if (sources_on && org_cu < org_cu_end && org_sent < org_limit && cycle >= org_release &&
                 !chance(org_stall)) begin
      org_valid = 1'b1;
      org_data = org_mem[cu_org(org_cu) + org_word];
    end else begin
      org_valid = 1'b0;
      org_data = {rand32(), rand32(), rand32(), rand32(), rand32()};
    end
    org_fire = org_valid && org_ready;
  end

  always @(negedge clk) begin
    res_ready = !chance(res_stall) && !res_hold;
    if (bench_live && res_valid && res_ready) check_result(res_data);
  end

  task automatic check_result(logic [63:0] data);
    logic [63:0] expected;
    while (res_cu < res_cu_end && !cu_expect(res_cu)) res_cu++;
    if (res_cu >= res_cu_end) begin
      fail($sformatf("unexpected result %h", data));
      return;
    end
    expected = cu_result(res_cu);
    if (data !== expected) begin
      fail($sformatf("CU %0d result %h, expected %h (best %0d/%0d second %0d/%0d flag %0d, model best %0d/%0d second %0d/%0d flag %0d)",
                     res_cu, data, expected,
                     data[25:23], data[22:0], data[51:49], data[48:26], data[60],
                     expected[25:23], expected[22:0], expected[51:49], expected[48:26], expected[60]));
    end
    result_cycle[res_cu] = cycle + 1;
    res_cu++;
    results++;
    last_res_cycle = cycle + 1;
  endtask

  function automatic int expected_in(int first, int last);
    int count = 0;
    for (int i = first; i < last; i++) count += cu_expect(i);
    return count;
  endfunction

  function automatic int org_beats(int first, int last);
    int count = 0;
    for (int i = first; i < last; i++) count += cu_words(i) * cu_ncand(i);
    return count;
  endfunction

  // Positions change only at a rising edge, with the sources stopped, so the
  // falling-edge processes never see a half-updated state.
  task automatic start_sources(int first, int last, int command_end = -1);
    @(posedge clk);
    cmd_pos = cu_cmd(first);
    cmd_end = (command_end < 0) ? cu_cmd(last) : command_end;
    nbr_pos = cu_nbr(first);
    nbr_end = cu_nbr(last);
    org_cu = first;
    org_cand = 0;
    org_word = 0;
    org_cu_end = last;
    org_sent = 0;
    org_limit = org_beats(first, last);
    res_cu = first;
    res_cu_end = last;
    queue_first = first;
    queue_restart = 1'b1;
    sources_on = 1'b1;
  endtask

  task automatic stop_sources();
    @(posedge clk);
    sources_on = 1'b0;
    @(posedge clk);
  endtask

  task automatic set_stalls(int cmd_percent, int nbr_percent, int org_percent, int res_percent);
    cmd_stall = cmd_percent;
    nbr_stall = nbr_percent;
    org_stall = org_percent;
    res_stall = res_percent;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_results(int count, int limit, string what);
    int waited = 0;
    while (results < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (results < count) fail($sformatf("%s: %0d of %0d results", what, results, count));
  endtask

  // ==========================================================================
  // Core reset and its exact latencies
  // ==========================================================================

  longint reset_low_edge  = 0;
  longint reset_high_edge = 0;
  bit     reset_watch     = 1'b0;
  bit     reset_direct    = 1'b0;

  // E = first edge sampling rst_n low, R = first edge sampling it high again.
  // Through the synchroniser, readies and res_valid are low in the cycles
  // after edges E+1 .. R+1 and every input port takes its first transfer at
  // edge R+3. With test_mode = 1 the reset bypasses the synchroniser: low
  // after edges E .. R-1, first transfers at edge R+1.
  always @(negedge clk) begin
    longint low_from;
    longint low_to;
    low_from = reset_direct ? reset_low_edge : reset_low_edge + 1;
    low_to   = reset_direct ? reset_high_edge - 1 : reset_high_edge + 1;
    if (reset_watch) begin
      if (cycle >= low_from && cycle <= low_to) begin
        if (cmd_ready || nbr_ready || org_ready || res_valid)
          fail($sformatf("ready or res_valid high %0d cycles after E (cmd %b nbr %b org %b res %b)",
                         cycle - reset_low_edge, cmd_ready, nbr_ready, org_ready, res_valid));
      end
      if (cycle == low_to + 1) begin
        if (!(cmd_valid && cmd_ready && nbr_valid && nbr_ready && org_valid && org_ready))
          fail($sformatf("no transfer on every input port at edge R+%0d (cmd %b/%b nbr %b/%b org %b/%b)",
                         low_to + 2 - reset_high_edge, cmd_valid, cmd_ready,
                         nbr_valid, nbr_ready, org_valid, org_ready));
        else
          $display("reset: first command, neighbour and original transfers at edge R+%0d",
                   low_to + 2 - reset_high_edge);
      end
    end
  end

  bit core_reset_seen = 1'b0;
  int restart_cu      = 0;
  int restart_results = 0;

  task automatic poll_core_reset(int reads);
    logic [31:0] value;
    core_reset_seen = 1'b0;
    for (int i = 0; i < reads; i++) begin
      ahb_read(REG_STATUS, SIZE_WORD, value);
      if (value[STATUS_CORE_RESET]) core_reset_seen = 1'b1;
    end
  endtask

  // Sources restart with CUs first .. last-1 (first < 0: the next expected CU)
  // while rst_n is still low, so a transfer is offered in the first cycle.
  task automatic core_reset(int first, int last, int hold, int command_end = -1);
    int stalls [4];
    stalls = '{cmd_stall, nbr_stall, org_stall, res_stall};
    stop_sources();
    @(negedge clk);
    rst_n = 1'b0;
    cmd_quiet_check = 1'b0;
    reset_low_edge = cycle + 1;
    reset_high_edge = 64'h7FFF_FFFF_FFFF;
    reset_watch = 1'b1;

    fork
      wait_clk(hold);
      begin
        ahb_idle(1);
        poll_core_reset(hold / 4);
      end
    join

    if (first < 0) first = res_cu;
    restart_cu = first;
    restart_results = results;
    set_stalls(0, 0, 0, 0);
    start_sources(first, last, command_end);

    @(negedge clk);
    rst_n = 1'b1;
    reset_high_edge = cycle + 1;
    wait_clk(12);
    reset_watch = 1'b0;
    set_stalls(stalls[0], stalls[1], stalls[2], stalls[3]);
    if (!core_reset_seen) fail("STATUS.CORE_RESET never read as 1 during the core reset");
  endtask

  // ==========================================================================
  // AHB-Lite master (hclk domain, driven and sampled at the falling edge)
  // ==========================================================================

  always @(negedge hclk) begin
    if (bench_live && hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  task automatic ahb_idle(int count);
    repeat (count) begin
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = rand32();
      ahb_hwrite = rand32();
      ahb_hwdata = rand32();
    end
  endtask

  task automatic ahb_address(bit write, logic [11:0] addr, logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = size;
    ahb_hready = 1'b1;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [2:0] size, logic [31:0] data);
    @(negedge hclk);
    ahb_address(1'b1, addr, size);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(logic [11:0] addr, logic [2:0] size, output logic [31:0] data);
    @(negedge hclk);
    ahb_address(1'b0, addr, size);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = rand32();
    data = ahb_hrdata;
  endtask

  // write, then a read of the same register in the write's data phase
  task automatic ahb_write_read(logic [11:0] addr, logic [2:0] size, logic [31:0] data,
                                output logic [31:0] value, input bit now = 1'b0);
    if (!now) @(negedge hclk);
    ahb_address(1'b1, addr, size);
    @(negedge hclk);
    ahb_address(1'b0, {addr[11:2], 2'b00}, SIZE_WORD);
    ahb_hwdata = data;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = rand32();
    value = ahb_hrdata;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    ahb_read(addr, SIZE_WORD, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value, expected, mask));
  endtask

  // status crosses by a snapshot handshake, so poll until it settles
  task automatic poll_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask,
                          int reads, string what);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      ahb_read(addr, SIZE_WORD, value);
      if ((value & mask) === (expected & mask)) return;
    end
    fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value, expected, mask));
  endtask

  task automatic enable_engine();
    logic [31:0] value;
    ahb_write_read(REG_CTRL, SIZE_WORD, 32'h1, value);
    if (value !== 32'h1) fail($sformatf("CTRL reads %h after ENABLE write", value));
    poll_reg(REG_STATUS, 32'h1, 32'h1, 20, "STATUS.ENABLED after ENABLE");
  endtask

  // The pipeline after the issue point never stalls, so every candidate
  // shows the same latency and the maximum is exact.
  task automatic check_latency(string what);
    poll_reg(REG_LATENCY, latency_expected, 32'hFFFF_FFFF, 20, {"LATENCY ", what});
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_stream(int first, int last, int limit, string what);
    int start_count;
    start_count = results;
    start_sources(first, last);
    wait_results(start_count + expected_in(first, last), limit, what);
    wait_clk(20);
    if (results != start_count + expected_in(first, last))
      fail($sformatf("%s: %0d results, expected %0d", what, results - start_count, expected_in(first, last)));
  endtask

  task automatic run_workload();
    logic [31:0] value;
    longint ctu_cycles;
    load_case("workload");
    set_stalls(0, 0, 0, 0);
    enable_engine();
    run_stream(0, n_cu, 200000, "workload");
    ctu_cycles = (last_res_cycle - first_cmd_cycle) / 2;
    $display("FIGURE ctu_cycles %0d", ctu_cycles);
    poll_reg(REG_CU_COUNT, n_cu, 32'hFFFF_FFFF, 20, "CU_COUNT after the workload");
    ahb_read(REG_LATENCY, SIZE_WORD, value);
    $display("FIGURE latency_max %0d", value[7:0]);
    if (value[7:0] == 0 || value[7:0] > LATENCY_BOUND || value[31:8] != 0)
      fail($sformatf("LATENCY reads %h, expected 1..%0d", value, LATENCY_BOUND));
    check_latency("after the workload");
    if (ctu_cycles > 16000) fail($sformatf("%0d cycles per CTU exceed 16000", ctu_cycles));
    expect_reg(REG_STATUS, 32'h1, 32'hF, "STATUS after the workload");
    expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the workload");
  endtask

  task automatic run_stalls();
    load_case($sformatf("stalls_%0d", seed));
    set_stalls(10 + rand32() % 50, 10 + rand32() % 50, 10 + rand32() % 40, 10 + rand32() % 60);
    $display("stalls (percent): cmd %0d nbr %0d org %0d res %0d", cmd_stall, nbr_stall, org_stall, res_stall);
    enable_engine();
    run_stream(0, n_cu, 200000, "stalls");
    poll_reg(REG_CU_COUNT, n_cu, 32'hFFFF_FFFF, 20, "CU_COUNT after stalls");
    check_latency("after stalls");
    expect_reg(REG_STATUS, 32'h1, 32'hF, "STATUS after stalls");
  endtask

  task automatic run_core_reset();
    int split_cu;
    int restart;
    int partial;
    load_case("core_reset");
    set_stalls(0, 0, 0, 0);
    enable_engine();

    // first reset: header of CU split_cu only, originals stop inside CU split_cu-1,
    // neighbours run two CUs ahead
    split_cu = 6;
    partial = org_beats(0, split_cu - 1) + org_beats(split_cu - 1, split_cu) / 2 + 1;
    start_sources(0, n_cu);
    @(posedge clk);
    cmd_end = cu_cmd(split_cu) + 1;
    nbr_end = cu_nbr(split_cu + 2);
    org_limit = partial;
    wait_results(expected_in(0, split_cu - 1), 50000, "before the first core reset");
    wait_clk(300);
    if (results != split_cu - 1) fail($sformatf("%0d results before the first reset, expected %0d", results, split_cu - 1));
    if (cmd_pos != cmd_end || org_sent != partial)
      fail($sformatf("sources not drained before the reset (cmd %0d/%0d org %0d/%0d)", cmd_pos, cmd_end, org_sent, partial));
    core_reset(split_cu - 1, n_cu, 40);
    poll_reg(REG_STATUS, 32'h1, 32'hD, 20, "STATUS after the first core reset");
    expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the core reset");

    // second reset at a random point with every port busy
    set_stalls(10, 10, 10, 10);
    wait_results(split_cu + 2, 50000, "after the first core reset");
    wait_clk(rand32() % 200);
    core_reset(-1, n_cu, 30);
    restart = restart_cu;
    $display("second reset: restart at CU %0d", restart);
    wait_results(restart_results + expected_in(restart, n_cu), 100000, "after the second core reset");
    wait_clk(20);
    if (res_cu != n_cu) fail($sformatf("stream ended at CU %0d of %0d", res_cu, n_cu));
    poll_reg(REG_CU_COUNT, n_cu - restart, 32'hFFFF_FFFF, 20, "CU_COUNT since the last core reset");
    check_latency("since the last core reset");
    expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the core resets");
    poll_reg(REG_STATUS, 32'h1, 32'hF, 20, "STATUS at the end");
  endtask

  task automatic run_fabric_reset();
    logic [31:0] value;
    int accepted;
    load_case("fabric_reset");
    set_stalls(0, 5, 5, 5);
    enable_engine();
    start_sources(0, n_cu);
    wait_results(3, 50000, "before the fabric reset");

    @(negedge hclk);
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_clk(10);
    accepted = headers;
    header_block = 1'b1;
    repeat (5) @(negedge hclk);

    // write and read in the first cycle after the release
    hresetn = 1'b1;
    ahb_write_read(REG_CTRL, SIZE_WORD, 32'hFFFF_FFFE, value, 1'b1);
    if (value !== 32'h0) fail($sformatf("CTRL reads %h after the fabric reset", value));
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the fabric reset");
    expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the fabric reset");

    wait_results(accepted, 50000, "CUs accepted before the fabric reset");
    poll_reg(REG_STATUS, 32'h0, 32'h3, 40, "STATUS while disabled");
    wait_clk(400);
    if (results != accepted) fail($sformatf("%0d results while disabled, %0d headers accepted", results, accepted));
    $display("fabric reset: %0d CUs finished while disabled", accepted);

    header_block = 1'b0;
    enable_engine();
    wait_results(n_cu, 100000, "after ENABLE is set again");
    wait_clk(20);
    if (results != n_cu) fail($sformatf("%0d results, expected %0d", results, n_cu));
    poll_reg(REG_CU_COUNT, n_cu, 32'hFFFF_FFFF, 20, "CU_COUNT across the fabric reset");
    check_latency("across the fabric reset");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] unused [7] = '{12'h01C, 12'h020, 12'h03C, 12'h100, 12'h404, 12'h808, 12'hFFC};

    // reset values
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
    poll_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 8, "STATUS reset");
    expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR reset");
    expect_reg(REG_CU_COUNT, 32'h0, 32'hFFFF_FFFF, "CU_COUNT reset");
    expect_reg(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY reset");
    expect_reg(REG_CONFIG, lanes, 32'hFFFF_FFFF, "CONFIG");

    // RAZ/WI and read-only registers
    foreach (unused[i]) begin
      ahb_write_read(unused[i], SIZE_WORD, 32'hFFFF_FFFF, value);
      if (value !== 32'h0) fail($sformatf("offset %h reads %h after a write", unused[i], value));
    end
    for (int addr = 0; addr < 'h20; addr += 4) begin
      if (addr != REG_CTRL && addr != REG_ERROR) ahb_write(addr, SIZE_WORD, 32'hFFFF_FFFF);
    end
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_reg(REG_CONFIG, lanes, 32'hFFFF_FFFF, "CONFIG after a write");
    expect_reg(REG_CU_COUNT, 32'h0, 32'hFFFF_FFFF, "CU_COUNT after a write");
    expect_reg(REG_LATENCY, 32'h0, 32'hFFFF_FFFF, "LATENCY after a write");
    expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writes elsewhere");
    ahb_read(REG_ID + 12'h2, SIZE_HALF, value);
    if (value[31:16] !== ID_VALUE[31:16]) fail($sformatf("halfword read of ID gives %h", value));
    ahb_read(REG_ID + 12'h1, SIZE_BYTE, value);
    if (value[15:8] !== ID_VALUE[15:8]) fail($sformatf("byte read of ID gives %h", value));

    // sizes and byte lanes of a write, each read back at once
    check_ctrl_write(12'h004, SIZE_BYTE, 32'h0000_0001, 1, "byte lane 0");
    check_ctrl_write(12'h005, SIZE_BYTE, 32'hFFFF_FF00, 1, "byte lane 1");
    check_ctrl_write(12'h007, SIZE_BYTE, 32'h00FF_FF00, 1, "byte lane 3");
    check_ctrl_write(12'h004, SIZE_BYTE, 32'hFFFF_FF00, 0, "byte lane 0 clear");
    check_ctrl_write(12'h004, SIZE_HALF, 32'hFFFF_0001, 1, "halfword low");
    check_ctrl_write(12'h006, SIZE_HALF, 32'h0000_FFFE, 1, "halfword high");
    check_ctrl_write(12'h004, SIZE_HALF, 32'h0001_0000, 0, "halfword low clear");
    check_ctrl_write(12'h004, SIZE_WORD, 32'hFFFF_FFFF, 1, "word set");
    check_ctrl_write(12'h004, SIZE_WORD, 32'hFFFF_FFFE, 0, "word clear");

    // no transfer without hsel, hready or an active htrans
    for (int kind = 0; kind < 4; kind++) begin
      @(negedge hclk);
      ahb_address(1'b1, REG_CTRL, SIZE_WORD);
      case (kind)
        0: ahb_hsel = 1'b0;
        1: ahb_htrans = 2'b00;
        2: ahb_htrans = 2'b01;
        default: ahb_hready = 1'b0;
      endcase
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hready = 1'b1;
      ahb_hwdata = 32'hFFFF_FFFF;
      expect_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf("CTRL after an idle write (kind %0d)", kind));
    end

    // traffic, counters and error bits
    load_case("registers");
    set_stalls(5, 5, 5, 5);
    enable_engine();
    traffic_done = 1'b0;
    fork
      begin
        run_stream(0, n_cu, 50000, "registers traffic");
        traffic_done = 1'b1;
      end
      watch_count();
    join
    poll_reg(REG_CU_COUNT, n_cu, 32'hFFFF_FFFF, 20, "CU_COUNT after traffic");

    // With a fabric period that drifts against clk, every snapshot
    // handshake meets another alignment of the two clocks
    for (int i = 0; i < SNAPSHOT_READS; i++) begin
      expect_reg(REG_CU_COUNT, n_cu, 32'hFFFF_FFFF, $sformatf("CU_COUNT, snapshot %0d", i));
      expect_reg(REG_LATENCY, latency_expected, 32'hFFFF_FFFF, $sformatf("LATENCY, snapshot %0d", i));
    end
    ahb_read(REG_LATENCY, SIZE_WORD, value);
    if (value[7:0] == 0 || value[7:0] > LATENCY_BOUND || value[31:8] != 0)
      fail($sformatf("LATENCY reads %h", value));
    check_latency("after traffic");
    poll_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, 20, "ERROR after traffic");
    expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after traffic");

    ahb_write_read(REG_ERROR, SIZE_WORD, 32'h0, value);
    if (value !== expected_errors) fail($sformatf("ERROR reads %h after writing 0", value));
    ahb_write_read(REG_ERROR, SIZE_BYTE, 32'hFFFF_FF04, value);
    if (value !== (expected_errors & ~32'h4)) fail($sformatf("ERROR reads %h after clearing SLOT", value));
    ahb_write_read(REG_ERROR + 12'h2, SIZE_HALF, 32'h0000_FFFF, value);
    if (value !== (expected_errors & ~32'h4)) fail($sformatf("ERROR reads %h after an upper halfword write", value));
    ahb_write_read(REG_ERROR, SIZE_HALF, 32'hFFFF_0008, value);
    if (value !== (expected_errors & ~32'hC)) fail($sformatf("ERROR reads %h after clearing POSITION", value));
    ahb_write_read(REG_ERROR, SIZE_WORD, 32'hFFFF_FFFF, value);
    if (value !== 32'h0) fail($sformatf("ERROR reads %h after clearing all", value));
    check_ctrl_write(12'h004, SIZE_WORD, 32'h0, 0, "disable at the end");
    poll_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 20, "STATUS disabled");
  endtask

  // CU_COUNT read while results arrive never falls and never runs ahead of
  // the results that the bench has taken
  task automatic watch_count();
    logic [31:0] value;
    logic [31:0] last = '0;
    int reads = 0;
    while (!traffic_done) begin
      ahb_read(REG_CU_COUNT, SIZE_WORD, value);
      if (value < last || value > results)
        fail($sformatf("CU_COUNT reads %0d during traffic, after %0d, with %0d results taken", value, last, results));
      last = value;
      reads++;
    end
    $display("registers: %0d CU_COUNT reads during traffic, last %0d", reads, last);
  endtask

  task automatic check_ctrl_write(logic [11:0] addr, logic [2:0] size, logic [31:0] data,
                                  bit expected, string what);
    logic [31:0] value;
    ahb_write_read(addr, size, data, value);
    if (value !== {31'h0, expected}) fail($sformatf("CTRL %s: reads %h, expected %0d", what, value, expected));
  endtask

  // A halting segment offers at least two beats past the erroneous one, so
  // that a second beat taken before the port halts is seen.
  function automatic int halt_end(int s);
    int last_beat;
    if (seg_halt(s) == 32'hFFFF_FFFF) return -1;
    last_beat = cu_cmd(seg_last(s));
    if (last_beat < seg_halt(s) + 3) last_beat = seg_halt(s) + 3;
    return (last_beat > n_cmd) ? n_cmd : last_beat;
  endfunction

  task automatic run_misaligned();
    int base;
    int halt;
    load_case("misaligned");
    set_stalls(0, 0, 0, 0);
    enable_engine();
    start_sources(seg_first(0), seg_last(0), halt_end(0));
    for (int s = 0; s < n_segments; s++) begin
      base = results;
      halt = seg_halt(s);
      wait_results(base + expected_in(seg_first(s), seg_last(s)), 50000, $sformatf("segment %0d", s));
      if (halt == 32'hFFFF_FFFF) begin
        wait_clk(20);
      end else begin
        while (cmd_pos <= halt) @(posedge clk);
        wait_clk(20);
        // cmd_ready must stay low from here until the core reset below
        cmd_quiet_check = 1'b1;
        wait_clk(600);
        if (cmd_pos > halt + 2)
          fail($sformatf("%0d command beats taken after the sequence error, at most 1 allowed",
                         cmd_pos - halt - 1));
        else
          $display("segment %0d: %0d command beats taken after the sequence error", s, cmd_pos - halt - 1);
        poll_reg(REG_STATUS, 32'h8, 32'h8, 20, "STATUS.HALTED");
        poll_reg(REG_ERROR, 32'h1, 32'h1, 20, "ERROR.SEQUENCE");
        check_latency($sformatf("with segment %0d halted", s));
      end
      if (results != base + expected_in(seg_first(s), seg_last(s)))
        fail($sformatf("segment %0d: %0d results, expected %0d", s, results - base,
                       expected_in(seg_first(s), seg_last(s))));
      if (halt != 32'hFFFF_FFFF && s + 1 < n_segments) begin
        core_reset(seg_first(s + 1), seg_last(s + 1), 30, halt_end(s + 1));
        set_stalls(10, 10, 10, 10);
      end
    end
    cmd_quiet_check = 1'b0;
    poll_reg(REG_STATUS, 32'h0, 32'h8, 20, "STATUS.HALTED after the last core reset");
    poll_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, 20, "ERROR at the end");
  endtask

  task automatic run_edge();
    load_case("edge");
    set_stalls(5, 20, 5, 20);
    enable_engine();
    run_stream(0, n_cu, 100000, "edge");
    poll_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, 20, "ERROR after the edge cases");
    poll_reg(REG_CU_COUNT, n_cu, 32'hFFFF_FFFF, 20, "CU_COUNT after the edge cases");
    check_latency("after the edge cases");
  endtask

  task automatic run_test_mode();
    load_case("test_mode");
    set_stalls(10, 10, 10, 10);
    enable_engine();
    @(negedge clk);
    test_mode = 1'b1;
    reset_direct = 1'b1;

    // one CU size per segment, a direct core reset between segments
    for (int s = 0; s < n_segments; s++) begin
      if (s == 0) begin
        start_sources(seg_first(s), seg_last(s));
        wait_clk(20);
        if (nbr_pos == cu_nbr(seg_first(s))) begin
          fail("no neighbour beat taken with test_mode = 1 and rst_n high");
          finish_run();
        end
      end else begin
        core_reset(seg_first(s), seg_last(s), 24);
      end
      wait_results(restart_results + expected_in(seg_first(s), seg_last(s)), 50000,
                   $sformatf("test_mode segment %0d", s));
      wait_clk(20);
      if (res_cu != seg_last(s)) fail($sformatf("segment %0d ended at CU %0d", s, res_cu));
      poll_reg(REG_CU_COUNT, seg_last(s) - seg_first(s), 32'hFFFF_FFFF, 20,
               $sformatf("CU_COUNT after test_mode segment %0d", s));
      check_latency($sformatf("after test_mode segment %0d", s));
      restart_results = results;
    end

    // back to the synchroniser, with a reset in the middle of the traffic
    @(negedge clk);
    test_mode = 1'b0;
    reset_direct = 1'b0;
    start_sources(0, n_cu);
    wait_results(restart_results + 3, 50000, "before the last core reset");
    core_reset(-1, n_cu, 24);
    wait_results(restart_results + expected_in(restart_cu, n_cu), 100000, "after the last core reset");
    wait_clk(20);
    if (res_cu != n_cu) fail($sformatf("stream ended at CU %0d of %0d", res_cu, n_cu));
    poll_reg(REG_CU_COUNT, n_cu - restart_cu, 32'hFFFF_FFFF, 20, "CU_COUNT at the end");
    check_latency("at the end");
    poll_reg(REG_STATUS, 32'h1, 32'hF, 20, "STATUS at the end");
  endtask

  // Runs CUs 0 and 1 from a core reset, with the originals held until edge
  // R + delay, and returns both result edges counted from R.
  task automatic handover_trial(int delay, output longint first, output longint second);
    int base;
    stop_sources();
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(4);
    org_release = 64'h7FFF_FFFF_FFFF;
    base = results;
    start_sources(0, 2);
    @(negedge clk);
    rst_n = 1'b1;
    reset_high_edge = cycle + 1;
    org_release = reset_high_edge + delay;
    wait_results(base + 2, 5000, $sformatf("handover trial with delay %0d", delay));
    first = result_cycle[0] - reset_high_edge;
    second = result_cycle[1] - reset_high_edge;
    org_release = 0;
  endtask

  // The issue takes a CU from the predictor while the CU before it reads
  // its last word. Holding the originals back moves that last read over the
  // hand-over. One cycle more of delay may cost a result at most one cycle
  // and must never bring it earlier.
  task automatic run_handover();
    longint first [2];
    longint second [2];
    longint flat;
    longint rise;
    int knee;
    int steps [2];
    load_case("handover");
    set_stalls(0, 0, 0, 0);
    enable_engine();

    // locate the hand-over: CU 1 waits for its prediction when the originals
    // come early and for CU 0 when they come late
    handover_trial(0, first[0], flat);
    handover_trial(400, first[0], rise);
    rise = rise - 400;
    knee = int'(flat - rise);
    $display("handover: CU 1 result at R+%0d with early originals, R+delay+%0d with late ones",
             flat, rise);
    if (knee < 8 || knee > 300) begin
      fail($sformatf("hand-over point at delay %0d, outside the sweep", knee));
      return;
    end

    steps = '{0, 0};
    for (int delay = knee - 8; delay <= knee + 4; delay++) begin
      handover_trial(delay, first[1], second[1]);
      if (delay > knee - 8) begin
        if (first[1] < first[0] || first[1] > first[0] + 1)
          fail($sformatf("CU 0 result at R+%0d with delay %0d, R+%0d with one cycle less",
                         first[1], delay, first[0]));
        if (second[1] < second[0] || second[1] > second[0] + 1)
          fail($sformatf("CU 1 result at R+%0d with delay %0d, R+%0d with one cycle less",
                         second[1], delay, second[0]));
        steps[second[1] - second[0] == 1]++;
      end
      first[0] = first[1];
      second[0] = second[1];
    end
    if (steps[0] == 0 || steps[1] == 0)
      fail($sformatf("sweep missed the hand-over (%0d flat, %0d rising steps)", steps[0], steps[1]));
    check_latency("after the hand-over sweep");
  endtask

  // Holds res_ready low from the next result on until every input stream has
  // stopped, then hold cycles longer with the registers read.
  longint hold_full_start = 0;
  int     hold_first      = 0;
  int     hold_taken      = 0;
  int     hold_count      = 0;

  task automatic hold_results(int hold, string what);
    int     held;
    int     cmd_stop;
    int     org_stop;
    int     nbr_stop;
    int     waited;
    res_hold = 1'b1;
    held = res_cu;
    hold_first = held;
    hold_taken = results;
    hold_full_start = queue_full_cycles;
    queue_full_edge = 0;

    // CUs held .. held+7 fill the queue, and issue stops before the first
    // word of CU held+8, whose first four originals fill the original queue.
    // CU held+9 waits in the second issue slot, held+10 in the window buffer,
    // held+11 in the reference unit and held+12 in the descriptor queue, so
    // two beats of CU held+13 fill the input buffer. The neighbour store
    // takes 131 beats past those of CU held+11.
    if (held + 14 > n_cu) begin
      fail($sformatf("hold %s from CU %0d leaves too few CUs", what, held));
      return;
    end
    cmd_stop = cu_cmd(held + 13) + 2;
    org_stop = org_beats(queue_first, held + 8) + 4;
    nbr_stop = cu_nbr(held + 12) + 131;
    nbr_stop_check = nbr_stop < nbr_end;
    if (!nbr_stop_check) nbr_stop = nbr_end;

    waited = 0;
    while (!(cmd_pos == cmd_stop && org_sent == org_stop && nbr_pos == nbr_stop) &&
           cmd_pos <= cmd_stop && org_sent <= org_stop && nbr_pos <= nbr_stop && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(4);
    if (cmd_pos != cmd_stop || org_sent != org_stop || nbr_pos != nbr_stop) begin
      fail($sformatf("hold %s: streams at command %0d/%0d, original %0d/%0d, neighbour %0d/%0d after %0d cycles",
                     what, cmd_pos, cmd_stop, org_sent, org_stop, nbr_pos, nbr_stop, waited));
      return;
    end
    if (!queue_steady || queue_used != 8 || queue_reads != org_stop - 4)
      fail($sformatf("hold %s: inferred %0d CUs in the queue after %0d reads (steady %b), expected 8 after %0d",
                     what, queue_used, queue_reads, queue_steady, org_stop - 4));
    $display("hold %s from CU %0d: full after edge %0d, last transfers at edges %0d (original %0d), %0d (command %0d), %0d (neighbour %0d)",
             what, held, queue_full_edge, org_take_edge, org_stop, cmd_take_edge, cmd_stop,
             nbr_take_edge, nbr_stop);

    held_result = cu_result(held);
    stop_check = 1'b1;
    fork
      wait_clk(hold);
      begin
        poll_reg(REG_STATUS, 32'h3, 32'hF, 20, {"STATUS while full, ", what});
        poll_reg(REG_CU_COUNT, results - restart_results, 32'hFFFF_FFFF, 20, {"CU_COUNT while full, ", what});
        check_latency({"while full, ", what});
        expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {"ERROR while full, ", what});
      end
    join
    stop_check = 1'b0;
    if (cmd_pos != cmd_stop || org_sent != org_stop || nbr_pos != nbr_stop || queue_used != 8 || !queue_steady)
      fail($sformatf("hold %s: streams moved or queue left full (command %0d, original %0d, neighbour %0d, %0d CUs)",
                     what, cmd_pos, org_sent, nbr_pos, queue_used));
  endtask

  // The first result taken frees a credit, and the first read of the waiting
  // CU pops an original, which the port takes two edges after the result.
  task automatic release_results(string what);
    int waited;
    org_resume_edge = -1;
    res_hold = 1'b0;
    waited = 0;
    while ((results == hold_taken || org_resume_edge < 0) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(2);
    if (res_cu <= hold_first || org_resume_edge < 0) begin
      fail($sformatf("hold %s: no result or no original within 100 cycles of the release", what));
      return;
    end
    if (org_resume_edge != result_cycle[hold_first] + 2)
      fail($sformatf("hold %s: first original after the release at edge %0d, result at edge %0d",
                     what, org_resume_edge, result_cycle[hold_first]));
    $display("hold %s: result at edge %0d, original at edge %0d", what, result_cycle[hold_first], org_resume_edge);
    count_full(what);
  endtask

  task automatic count_full(string what);
    longint full;
    full = queue_full_cycles - hold_full_start;
    hold_count++;
    if (full == 0) fail($sformatf("hold %s: result queue never full", what));
    $display("hold %s: queue full for %0d cycles", what, full);
  endtask

  task automatic run_result_full();
    int base;
    load_case("workload");
    set_stalls(0, 0, 0, 0);
    enable_engine();
    queue_watch = 1'b1;

    // from idle, inside the stream, and with a core reset while full
    res_hold = 1'b1;
    start_sources(0, n_cu);
    hold_results(2000, "from idle");
    release_results("from idle");
    wait_results(54, 50000, "before the second hold");
    hold_results(2000, "inside the stream");
    release_results("inside the stream");
    wait_results(119, 50000, "before the core reset");
    hold_results(2000, "before the core reset");
    core_reset(-1, n_cu, 40);
    count_full("before the core reset");
    if (restart_cu != 119) fail($sformatf("restart at CU %0d, expected 119", restart_cu));
    hold_results(2000, "after the core reset");
    release_results("after the core reset");
    wait_results(restart_results + expected_in(restart_cu, n_cu), 100000, "after the core reset");
    wait_clk(20);
    if (res_cu != n_cu || results != restart_results + expected_in(restart_cu, n_cu))
      fail($sformatf("stream ended at CU %0d of %0d with %0d results since the reset", res_cu, n_cu,
                     results - restart_results));
    poll_reg(REG_CU_COUNT, n_cu - restart_cu, 32'hFFFF_FFFF, 20, "CU_COUNT since the core reset");
    check_latency("after the workload");
    expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the core reset");
    poll_reg(REG_STATUS, 32'h1, 32'hF, 20, "STATUS after the workload");

    // CU 28 of the edge case has a mode error. Its header waits in the input
    // buffer with its only candidate beat, so ERROR stays 0 until the release.
    stop_sources();
    load_case("edge");
    base = results;
    start_sources(8, n_cu);
    wait_results(base + 7, 50000, "before the hold in the edge case");
    hold_results(2000, "with a whole CU in the input buffer");
    release_results("with a whole CU in the input buffer");
    wait_results(base + expected_in(8, n_cu), 100000, "edge case");
    wait_clk(20);
    if (res_cu != n_cu || results != base + expected_in(8, n_cu))
      fail($sformatf("edge case ended at CU %0d of %0d with %0d results", res_cu, n_cu, results - base));
    poll_reg(REG_CU_COUNT, results - restart_results, 32'hFFFF_FFFF, 20, "CU_COUNT at the end");
    poll_reg(REG_ERROR, expected_errors, 32'hFFFF_FFFF, 20, "ERROR at the end");
    check_latency("at the end");
    poll_reg(REG_STATUS, 32'h1, 32'hF, 20, "STATUS at the end");

    $display("result_full: queue full for %0d cycles over %0d holds", queue_full_cycles, hold_count);
    if (hold_count != 5 || queue_full_cycles == 0) fail("result queue not filled in every hold");
  endtask

  // ==========================================================================
  // Crossing rounds
  // ==========================================================================

  // The runs with a drifting fabric period end with these rounds. Each round
  // clears and sets ENABLE, halts the command port with a lone candidate
  // beat and runs CU 0 again from a core reset, so that ENABLE and every
  // STATUS level cross at least twice a round. Without them ENABLE crosses
  // once in most runs and HALTED never.
  task automatic halt_command_port();
    logic [31:0] value;
    int waited = 0;
    stop_sources();
    cmd_pos = cu_cmd(0) + 1;
    cmd_end = cmd_pos + 1;
    nbr_pos = nbr_end;
    org_cu = org_cu_end;
    if (cmd_mem[cmd_pos][63:62] == 2'b01) fail("no candidate beat after the first header");
    sources_on = 1'b1;
    while (cmd_pos < cmd_end && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    stop_sources();
    if (cmd_pos < cmd_end) fail("lone candidate beat not taken");
    poll_reg(REG_STATUS, 32'h8, 32'h8, 20, "STATUS.HALTED after a lone candidate beat");
    poll_reg(REG_ERROR, 32'h1, 32'h1, 20, "ERROR.SEQUENCE after a lone candidate beat");
    ahb_write_read(REG_ERROR, SIZE_WORD, 32'h1, value);
    if (value[0] !== 1'b0) fail($sformatf("ERROR reads %h after clearing SEQUENCE", value));
  endtask

  task automatic run_crossing_rounds();
    for (int round = 0; round < CROSSING_ROUNDS; round++) begin
      check_ctrl_write(REG_CTRL, SIZE_WORD, 32'h0, 0, $sformatf("clear in crossing round %0d", round));
      poll_reg(REG_STATUS, 32'h0, 32'h1, 20, $sformatf("STATUS.ENABLED in crossing round %0d", round));
      enable_engine();
      halt_command_port();
      core_reset(0, 1, 30);
      wait_results(restart_results + expected_in(0, 1), 20000, $sformatf("crossing round %0d", round));
      wait_clk(20);
      if (res_cu != 1) fail($sformatf("crossing round %0d ended at CU %0d", round, res_cu));
      poll_reg(REG_CU_COUNT, expected_in(0, 1), 32'hFFFF_FFFF, 20, $sformatf("CU_COUNT in crossing round %0d", round));
      poll_reg(REG_STATUS, 32'h1, 32'hF, 20, $sformatf("STATUS after crossing round %0d", round));
    end
    $display("crossing rounds: %0d", CROSSING_ROUNDS);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    logic [31:0] config_value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rand_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    $display("test %s seed %0d period %0.3f ns, fabric %0.3f ns", test_name, seed, period_ns, hclk_period_ns);

    // both resets at the start
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(8);
    bench_live = 1'b1;

    ahb_read(REG_CONFIG, SIZE_WORD, config_value);
    lanes = int'(config_value);
    if (lanes != 16 && lanes != 8) fail($sformatf("CONFIG reads %h, expected 16 or 8", config_value));
    latency_expected = (lanes == 8) ? LATENCY_8 : LATENCY_16;

    case (test_name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "registers":    run_registers();
      "misaligned":   run_misaligned();
      "edge":         run_edge();
      "test_mode":    run_test_mode();
      "handover":     run_handover();
      "result_full":  run_result_full();
      default:        fail({"unknown test ", test_name});
    endcase
    if ($test$plusargs("hclk_ns=")) run_crossing_rounds();
    finish_run();
  end

endmodule
