// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : behavioural model of the 128x64 register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  logic [63:0] read_reg;

  // Write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int b = 0; b < 64; b++) begin
        if (wmask_in[b]) begin
          mem[waddr_in][b] <= wdata_in[b];
        end
      end
    end
  end

  // A read of the address written at the same edge returns the old word,
  // because the read samples the array before the write lands.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_reg <= mem[raddr_in];
    end
  end

  assign rdata_out = read_reg;

endmodule
