// ----------------------------------------------------------------------------
// fakeram7_256x256.sv : behavioural model of the 256x256 RAM macro
// ----------------------------------------------------------------------------
//
// Read behaviour as the kit's model of the macro:
//   - a cycle with ce_in high registers the addressed word on rd_out, in a
//     write cycle too, where rd_out takes the word as it was before the write;
//   - a cycle with ce_in low drives rd_out to X, so rd_out holds valid data
//     only in the cycle after a read;
//   - ce_in high with we_in or addr_in unknown makes every word unknown.
// The write differs from the kit's model, which ORs the written data into the
// stored word: here a write replaces the word, as the macro's Liberty and the
// design expect. The pins are the LEF's (make deep-macro-pins compares them).
// A two-state simulator reads the X of rd_out as its own fill value.

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
        $display("fakeram7_256x256: ce_in high with we_in %b and addr_in %h, every word made unknown", we_in,
                 addr_in);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
