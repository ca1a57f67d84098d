// ----------------------------------------------------------------------------
// sgpm_pred_interp.sv : two-tap interpolation of one lane
// ----------------------------------------------------------------------------

module sgpm_pred_interp (
  input  logic [9:0]  sample,
  input  logic [10:0] slope,
  input  logic [4:0]  frac,
  output logic [9:0]  pred
);

  // ((32 - f) * a + f * b + 16) >> 5 rewritten as a + ((f * (b - a) + 16) >> 5),
  // taken modulo 1024 because the result always lies between a and b.
  logic signed [16:0] product;
  logic [9:0]         delta;

  assign product = $signed({1'b0, frac}) * $signed(slope);
  assign delta   = 10'((product + 17'sd16) >>> 5);
  assign pred    = sample + delta;

endmodule
