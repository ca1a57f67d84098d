// ----------------------------------------------------------------------------
// sgpm_compare.sv : release 3.1 beside release 3.0, outputs compared
// ----------------------------------------------------------------------------

// The testbench instantiates sgpm, so the wrapper takes that name. The copies
// that area/compare.py writes name release 3.1's top rel31_sgpm and give
// every module and package of release 3.0 the prefix ref30_. Release 3.1
// drives the testbench.
module sgpm #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [79:0]  nbr_data,

  input  logic         org_valid,
  output logic         org_ready,
  input  logic [159:0] org_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // A check runs one femtosecond after each change. The testbench moves in
  // whole picoseconds, so no other event can fall between a change and its
  // check.
  timeunit 1ns;
  timeprecision 1fs;

  localparam logic [3:0]  REFERENCE_REVISION = 4'd6;
  localparam logic [3:0]  RELEASE_REVISION   = 4'd7;
  localparam logic [9:0]  CONFIG_WORD        = 10'h006;
  localparam logic [31:0] REVISION_FIELD     = 32'h0000_0F00;
  localparam int          PORTS              = 9;

  // ==========================================================================
  // Designs
  // ==========================================================================

  logic         ref_cmd_ready;
  logic         ref_nbr_ready;
  logic         ref_org_ready;
  logic         ref_res_valid;
  logic [63:0]  ref_res_data;
  logic [31:0]  ref_ahb_hrdata;
  logic         ref_ahb_hreadyout;
  logic         ref_ahb_hresp;
  logic [15:0]  ref_scan_out;

  rel31_sgpm #(
    .LANES (LANES)
  ) u_release (
    .*
  );

  ref30_sgpm #(
    .LANES (LANES)
  ) u_reference (
    .*,
    .cmd_ready     (ref_cmd_ready),
    .nbr_ready     (ref_nbr_ready),
    .org_ready     (ref_org_ready),
    .res_valid     (ref_res_valid),
    .res_data      (ref_res_data),
    .ahb_hrdata    (ref_ahb_hrdata),
    .ahb_hreadyout (ref_ahb_hreadyout),
    .ahb_hresp     (ref_ahb_hresp),
    .scan_out      (ref_scan_out)
  );

  // ==========================================================================
  // CONFIG data phases
  // ==========================================================================

  // Every byte of the CONFIG word reads the whole register, so the address
  // phase is matched on haddr[11:2]. The data phase holds while hready is
  // low, as on any AHB slave.
  logic   config_phase = 1'b0;
  logic   config_start;
  longint config_reads = 0;

  assign config_start = ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite && ahb_haddr[11:2] == CONFIG_WORD;

  always @(posedge hclk) begin
    if (!hresetn) begin
      config_phase <= 1'b0;
    end else if (ahb_hready) begin
      config_phase <= config_start;
      if (config_start) config_reads++;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  longint clk_cycles  = 0;
  longint hclk_cycles = 0;
  longint checks      = 0;
  int     mismatches  = 0;

  always @(posedge clk) clk_cycles++;
  always @(posedge hclk) hclk_cycles++;

  function automatic string hex(logic [63:0] value, int bits);
    string text;
    text = $sformatf("%h", value);
    return text.substr(16 - (bits + 3) / 4, 15);
  endfunction

  function automatic void check_port(string port, int bits, logic [63:0] reference, logic [63:0] release_value);
    if (reference !== release_value) begin
      mismatches++;
      $display("compare: MISMATCH at clk cycle %0d, hclk cycle %0d (%0.3f ns) on %s: 3.0 %s, 3.1 %s",
               clk_cycles, hclk_cycles, $realtime, port, hex(reference, bits), hex(release_value, bits));
    end
  endfunction

  task automatic check_ports();
    logic [31:0] mask;
    mask = config_phase ? REVISION_FIELD : 32'd0;
    checks++;
    check_port("cmd_ready", 1, ref_cmd_ready, cmd_ready);
    check_port("nbr_ready", 1, ref_nbr_ready, nbr_ready);
    check_port("org_ready", 1, ref_org_ready, org_ready);
    check_port("res_valid", 1, ref_res_valid, res_valid);
    check_port("res_data", 64, ref_res_data, res_data);
    check_port("ahb_hrdata", 32, ref_ahb_hrdata & ~mask, ahb_hrdata & ~mask);
    check_port("ahb_hreadyout", 1, ref_ahb_hreadyout, ahb_hreadyout);
    check_port("ahb_hresp", 1, ref_ahb_hresp, ahb_hresp);
    check_port("scan_out", 16, ref_scan_out, scan_out);
    if (config_phase) begin
      if (ref_ahb_hrdata[11:8] !== REFERENCE_REVISION || ahb_hrdata[11:8] !== RELEASE_REVISION) begin
        mismatches++;
        $display("compare: MISMATCH at clk cycle %0d, hclk cycle %0d (%0.3f ns) on CONFIG REVISION: 3.0 %h, 3.1 %h",
                 clk_cycles, hclk_cycles, $realtime, ref_ahb_hrdata[11:8], ahb_hrdata[11:8]);
      end
    end
    if (mismatches > 0) $fatal(1, "compare: outputs of release 3.1 differ from release 3.0");
  endtask

  // Both clocks' rising edges start a check even when no output moves
  always begin
    @(cmd_ready, nbr_ready, org_ready, res_valid, res_data, ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_out,
      ref_cmd_ready, ref_nbr_ready, ref_org_ready, ref_res_valid, ref_res_data, ref_ahb_hrdata,
      ref_ahb_hreadyout, ref_ahb_hresp, ref_scan_out, config_phase, posedge clk, posedge hclk);
    #1fs;
    check_ports();
  end

  final begin
    if (mismatches == 0 && config_reads == 0)
      $display("compare: FAIL, no CONFIG read seen in %0d clk cycles", clk_cycles);
    else if (mismatches == 0)
      $display("compare: PASS, %0d clk cycles, %0d hclk cycles, %0d ports, %0d checks, %0d CONFIG reads",
               clk_cycles, hclk_cycles, PORTS, checks, config_reads);
  end

endmodule
