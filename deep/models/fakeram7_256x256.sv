// ----------------------------------------------------------------------------
// fakeram7_256x256.sv : behavioural model of the 256x256 RAM macro
// ----------------------------------------------------------------------------

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];
  logic [255:0] read_reg;

  // A write replaces the whole word. A write cycle leaves rd_out unchanged,
  // as a single-port macro does not read while it writes.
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
