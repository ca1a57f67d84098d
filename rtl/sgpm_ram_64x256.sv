// ----------------------------------------------------------------------------
// sgpm_ram_64x256.sv : 64-word single-port RAM macro wrapper
// ----------------------------------------------------------------------------

module sgpm_ram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [159:0] wdata,
  output logic [159:0] rdata
);

  logic [255:0] macro_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Upper 96 bits unused
  assign macro_wdata = {96'd0, wdata};
  assign rdata       = macro_rdata[159:0];

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

endmodule
