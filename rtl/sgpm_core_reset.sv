// ----------------------------------------------------------------------------
// sgpm_core_reset.sv : core reset synchroniser with test bypass
// ----------------------------------------------------------------------------

module sgpm_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // In test mode the pin drives the reset directly, so scan can control it
  assign core_rst = test_mode ? !rst_n : !stage2;

endmodule
