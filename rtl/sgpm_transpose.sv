// ----------------------------------------------------------------------------
// sgpm_transpose.sv : double-buffered 8x8 transpose, two columns out
// ----------------------------------------------------------------------------

module sgpm_transpose #(
  parameter int LANES    = 16,
  parameter int BITS     = 14,
  parameter int TAG_BITS = 5
) (
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              scan_en,

  input  logic                              in_valid,
  input  logic [2:0]                        in_row,
  input  logic [TAG_BITS-1:0]               in_tag,
  input  logic [LANES/8-1:0][7:0][BITS-1:0] in_data,

  output logic                              out_valid,
  output logic                              out_last,
  output logic [TAG_BITS-1:0]               out_tag,
  output logic [1:0][7:0][BITS-1:0]         out_data
);

  localparam int ROWS_IN  = LANES / 8;
  localparam int GROUPS   = 8 / ROWS_IN;
  localparam int LAST_ROW = 8 - ROWS_IN;

  // ==========================================================================
  // Fill and drain control
  // ==========================================================================

  // A block drains in four cycles, no faster than the next one fills, so the
  // drain never has to wait.
  logic       fill_buffer;
  logic       drain_buffer;
  logic [1:0] drain_pair;
  logic       block_done;

  assign block_done = in_valid && in_row == 3'(LAST_ROW);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fill_buffer <= 1'b0;
      out_valid   <= 1'b0;
      drain_pair  <= 2'd0;
    end else if (block_done) begin
      fill_buffer <= !fill_buffer;
      out_valid   <= 1'b1;
      drain_pair  <= 2'd0;
    end else if (out_valid) begin
      out_valid   <= drain_pair != 2'd3;
      drain_pair  <= drain_pair + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      drain_buffer <= fill_buffer;
      out_tag      <= in_tag;
    end
  end

  assign out_last = drain_pair == 2'd3;

  // ==========================================================================
  // Buffers
  // ==========================================================================

  logic [1:0][7:0][7:0][BITS-1:0] entries;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic write;
      logic write_clk;

      if (ROWS_IN == 2) begin : g_pair
        assign write = in_valid && fill_buffer == 1'(buffer) && in_row[2:1] == 2'(group);
      end else begin : g_single
        assign write = in_valid && fill_buffer == 1'(buffer) && in_row == 3'(group);
      end

      sgpm_clock_gate u_gate (
        .clk_in  (clk),
        .enable  (write),
        .test_en (scan_en),
        .clk_out (write_clk)
      );

      logic [ROWS_IN-1:0][7:0][BITS-1:0] rows;

      always_ff @(posedge write_clk) begin
        rows <= in_data;
      end

      assign entries[buffer][group*ROWS_IN +: ROWS_IN] = rows;
    end
  end

  // ==========================================================================
  // Column read
  // ==========================================================================

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      for (int row = 0; row < 8; row++) begin
        out_data[column][row] = entries[drain_buffer][row][{drain_pair, 1'(column)}];
      end
    end
  end

endmodule
