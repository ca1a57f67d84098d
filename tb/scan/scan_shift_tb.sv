// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shifts patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  MAX_CYCLES = 16384;
  localparam real PERIOD     = 10.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  logic         cmd_ready;
  logic         nbr_ready;
  logic         org_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  int          out_file;
  string       pattern_path;
  string       out_path;

  sgpm dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (64'd0),
    .nbr_valid     (1'b0),
    .nbr_ready     (nbr_ready),
    .nbr_data      (80'd0),
    .org_valid     (1'b0),
    .org_ready     (org_ready),
    .org_data      (160'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(PERIOD / 2.0) clk  = ~clk;
  always #(PERIOD / 2.0) hclk = ~hclk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_out is sampled and scan_in changes at the falling edge, so a bit
  // that enters before rising edge k leaves after rising edge k + length - 1
  // and is sampled exactly length cycles after it was applied.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("out=%s", out_path) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +patterns=FILE +out=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles %0d out of range", cycles);
    end
    $readmemb(pattern_path, pattern, 0, cycles - 1);
    out_file = $fopen(out_path, "w");
    if (out_file == 0) begin
      $fatal(1, "cannot write %s", out_path);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(out_file, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $fwrite(out_file, "%b\n", scan_out);
    $fclose(out_file);
    $display("SHIFT DONE cycles=%0d", cycles);
    $finish;
  end

endmodule
