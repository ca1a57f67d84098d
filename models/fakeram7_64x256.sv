// ----------------------------------------------------------------------------
// fakeram7_64x256.sv : behavioural model of the 64x256 RAM macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];
  logic [255:0] read_reg;

  // A write cycle leaves rd_out unchanged, as a single-port macro does not
  // read while it writes.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_reg <= mem[addr_in];
    end
  end

  assign rd_out = read_reg;

endmodule
