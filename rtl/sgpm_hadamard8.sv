// ----------------------------------------------------------------------------
// sgpm_hadamard8.sv : 8-point Hadamard transform, two register stages
// ----------------------------------------------------------------------------

module sgpm_hadamard8 #(
  parameter int IN_BITS = 11
) (
  input  logic                    clk_mid,
  input  logic                    clk_out,
  input  logic [7:0][IN_BITS-1:0] in_data,
  output logic [7:0][IN_BITS+2:0] out_data
);

  // ==========================================================================
  // Butterflies
  // ==========================================================================

  // Stages pair points 4, 2 and 1 apart. The output order is a row permutation
  // of the Hadamard matrix, which leaves every absolute sum unchanged.
  logic signed [IN_BITS-1:0] level0 [8];
  logic signed [IN_BITS:0]   level1 [8];
  logic signed [IN_BITS+1:0] level2 [8];
  logic signed [IN_BITS+1:0] level2_q [8];
  logic signed [IN_BITS+2:0] level3 [8];

  for (genvar point = 0; point < 8; point++) begin : g_in
    assign level0[point] = in_data[point];
  end

  for (genvar point = 0; point < 8; point++) begin : g_stage
    if ((point & 4) == 0) begin : g_span4
      assign level1[point]     = (IN_BITS+1)'(level0[point]) + (IN_BITS+1)'(level0[point+4]);
      assign level1[point + 4] = (IN_BITS+1)'(level0[point]) - (IN_BITS+1)'(level0[point+4]);
    end

    if ((point & 2) == 0) begin : g_span2
      assign level2[point]     = (IN_BITS+2)'(level1[point]) + (IN_BITS+2)'(level1[point+2]);
      assign level2[point + 2] = (IN_BITS+2)'(level1[point]) - (IN_BITS+2)'(level1[point+2]);
    end

    if ((point & 1) == 0) begin : g_span1
      assign level3[point]     = (IN_BITS+3)'(level2_q[point]) + (IN_BITS+3)'(level2_q[point+1]);
      assign level3[point + 1] = (IN_BITS+3)'(level2_q[point]) - (IN_BITS+3)'(level2_q[point+1]);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk_mid) begin
    level2_q <= level2;
  end

  always_ff @(posedge clk_out) begin
    for (int point = 0; point < 8; point++) begin
      out_data[point] <= level3[point];
    end
  end

endmodule
