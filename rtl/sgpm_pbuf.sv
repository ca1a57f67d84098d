// ----------------------------------------------------------------------------
// sgpm_pbuf.sv : prediction buffer, two sets of four macros
// ----------------------------------------------------------------------------

module sgpm_pbuf
  import sgpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  input  logic                 pw_en,
  input  logic                 pw_set,
  input  logic [1:0]           pw_slot,
  input  logic [5:0]           pw_addr,
  input  logic [WORD_BITS-1:0] pw_data,

  input  logic                 pr_en,
  input  logic                 pr_set,
  input  logic [1:0]           pr_slot_a,
  input  logic [1:0]           pr_slot_b,
  input  logic [5:0]           pr_addr,

  output logic [WORD_BITS-1:0] op_a,
  output logic [WORD_BITS-1:0] op_b
);

  // ==========================================================================
  // Sets
  // ==========================================================================

  logic [1:0]                 group_valid;
  logic [1:0][WORD_BITS-1:0]  group_a;
  logic [1:0][WORD_BITS-1:0]  group_b;

  for (genvar g = 0; g < 2; g++) begin : g_set
    sgpm_pbuf_group u_group (
      .clk       (clk),
      .core_rst  (core_rst),
      .scan_en   (scan_en),
      .wr_en     (pw_en && pw_set == 1'(g)),
      .wr_slot   (pw_slot),
      .wr_addr   (pw_addr),
      .wr_data   (pw_data),
      .rd_en     (pr_en && pr_set == 1'(g)),
      .rd_slot_a (pr_slot_a),
      .rd_slot_b (pr_slot_b),
      .rd_addr   (pr_addr),
      .op_valid  (group_valid[g]),
      .op_a      (group_a[g]),
      .op_b      (group_b[g])
    );
  end

  // ==========================================================================
  // Group select register
  // ==========================================================================

  logic [1:0] read_set;
  logic       select_clk;

  // The wide select comes from its own flops rather than the group valids,
  // which also drive the clock gate enable.
  always_ff @(posedge clk) begin
    read_set <= {read_set[0], pr_set};
  end

  sgpm_clock_gate u_select_gate (
    .clk_in  (clk),
    .enable  (|group_valid),
    .test_en (scan_en),
    .clk_out (select_clk)
  );

  always_ff @(posedge select_clk) begin
    op_a <= read_set[1] ? group_a[1] : group_a[0];
    op_b <= read_set[1] ? group_b[1] : group_b[0];
  end

endmodule
