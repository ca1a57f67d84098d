// ----------------------------------------------------------------------------
// xcheck_tb.sv : four-state reset check of the block outputs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD   = 10.0;
  localparam real HCLK_PERIOD  = 14.0;
  localparam int  CHECK_CYCLES = 40;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Data and address inputs stay X throughout, as a master may leave them
  // while valid or select is low.
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'bx;
  logic hresetn = 1'bx;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data  = 'x;
  logic         nbr_valid = 1'b0;
  logic         nbr_ready;
  logic [79:0]  nbr_data  = 'x;
  logic         org_valid = 1'b0;
  logic         org_ready;
  logic [159:0] org_data  = 'x;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = 'x;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize  = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = 'x;
  logic [15:0]  scan_out;

  sgpm dut (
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

  always #(CLK_PERIOD / 2.0)  clk  = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // ==========================================================================
  // Output records
  // ==========================================================================

  int core_reset_cycles;
  int fabric_reset_cycles;
  bit checking;
  bit fabric_released;
  bit core_released;

  int samples    [string];
  int unknown    [string];
  int data_known;
  int data_samples;

  function automatic void note(string name, logic value);
    samples[name]++;
    if ($isunknown(value)) unknown[name]++;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      note("cmd_ready", cmd_ready);
      note("nbr_ready", nbr_ready);
      note("org_ready", org_ready);
      note("res_valid", res_valid);
      if (res_valid === 1'b0) begin
        data_samples++;
        if (!$isunknown(res_data)) data_known++;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      note("ahb_hreadyout", ahb_hreadyout);
      note("ahb_hresp", ahb_hresp);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 5;
    if (core_reset_cycles > 0) begin
      rst_n = 1'b0;
      repeat (core_reset_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    if (!$value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles)) fabric_reset_cycles = 5;
    if (fabric_reset_cycles > 0) begin
      hresetn = 1'b0;
      repeat (fabric_reset_cycles) @(posedge hclk);
      #(HCLK_PERIOD / 4.0);
    end
    hresetn = 1'b1;
    fabric_released = 1'b1;
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic ahb_read(input logic [11:0] address);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    $display("XCHECK read 0x%03h %h", address, ahb_hrdata);
    ahb_hsel   = 1'b0;
    ahb_haddr  = 'x;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
  endtask

  initial begin
    wait (core_released && fabric_released);
    $display("XCHECK released %0t", $time);

    // Two clk edges through the core reset synchroniser, then a margin
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    for (int word = 0; word < 7; word++) begin
      ahb_read(12'(word * 4));
    end
    repeat (4) @(posedge hclk);
    checking = 1'b0;

    foreach (samples[name]) begin
      $display("XCHECK output %s %0d %0d", name, samples[name], unknown.exists(name) ? unknown[name] : 0);
    end
    $display("XCHECK data res_data %0d %0d", data_samples, data_samples - data_known);
    $display("XCHECK info scan_out %b", scan_out);
    $display("XCHECK DONE");
    $finish;
  end

endmodule
