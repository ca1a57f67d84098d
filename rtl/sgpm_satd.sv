// ----------------------------------------------------------------------------
// sgpm_satd.sv : 8x8 Hadamard SATD and candidate cost
// ----------------------------------------------------------------------------

module sgpm_satd
  import sgpm_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                         clk,
  input  logic                         core_rst,
  input  logic                         scan_en,

  input  logic                         bl_valid,
  input  logic [2:0]                   bl_row,
  input  logic [2:0]                   bl_cand,
  input  logic                         bl_last,
  input  logic                         bl_last_cu,
  input  logic [LANES*SAMPLE_BITS-1:0] bl_pred,
  input  logic [LANES*SAMPLE_BITS-1:0] bl_org,

  output logic                         cost_valid,
  output logic [COST_BITS-1:0]         cost,
  output logic [2:0]                   cost_cand,
  output logic                         cost_last_cu
);

  localparam int ROWS_IN    = LANES / 8;
  localparam int DIFF_BITS  = SAMPLE_BITS + 1;
  localparam int ROW_BITS   = DIFF_BITS + 3;
  localparam int COL_BITS   = ROW_BITS + 3;
  localparam int GROUP_BITS = COL_BITS + 1;
  localparam int PAIR_BITS  = 19;

  typedef struct packed {
    logic [2:0] cand;
    logic       last;
    logic       last_cu;
  } tag_t;

  // ==========================================================================
  // Difference
  // ==========================================================================

  logic                                   diff_valid;
  logic [2:0]                             diff_row;
  tag_t                                   diff_tag;
  logic [ROWS_IN-1:0][7:0][DIFF_BITS-1:0] diff;
  logic                                   diff_clk;

  sgpm_clock_gate u_diff_gate (
    .clk_in  (clk),
    .enable  (bl_valid),
    .test_en (scan_en),
    .clk_out (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff_row <= bl_row;
    diff_tag <= '{cand: bl_cand, last: bl_last, last_cu: bl_last_cu};
    for (int lane = 0; lane < LANES; lane++) begin
      diff[lane/8][lane%8] <= {1'b0, bl_pred[SAMPLE_BITS*lane +: SAMPLE_BITS]}
                            - {1'b0, bl_org[SAMPLE_BITS*lane +: SAMPLE_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      diff_valid <= 1'b0;
    else
      diff_valid <= bl_valid;
  end

  // ==========================================================================
  // Row transforms
  // ==========================================================================

  logic                                  row_mid_valid;
  logic                                  row_valid;
  logic [2:0]                            row_mid_index;
  logic [2:0]                            row_index;
  tag_t                                  row_mid_tag;
  tag_t                                  row_tag;
  logic [ROWS_IN-1:0][7:0][ROW_BITS-1:0] row_data;
  logic                                  row_mid_clk;
  logic                                  row_out_clk;

  sgpm_clock_gate u_row_mid_gate (
    .clk_in  (clk),
    .enable  (diff_valid),
    .test_en (scan_en),
    .clk_out (row_mid_clk)
  );

  sgpm_clock_gate u_row_out_gate (
    .clk_in  (clk),
    .enable  (row_mid_valid),
    .test_en (scan_en),
    .clk_out (row_out_clk)
  );

  for (genvar row = 0; row < ROWS_IN; row++) begin : g_row
    sgpm_hadamard8 #(
      .IN_BITS (DIFF_BITS)
    ) u_hadamard (
      .clk_mid  (row_mid_clk),
      .clk_out  (row_out_clk),
      .in_data  (diff[row]),
      .out_data (row_data[row])
    );
  end

  always_ff @(posedge row_mid_clk) begin
    row_mid_index <= diff_row;
    row_mid_tag   <= diff_tag;
  end

  always_ff @(posedge row_out_clk) begin
    row_index <= row_mid_index;
    row_tag   <= row_mid_tag;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      row_mid_valid <= 1'b0;
      row_valid     <= 1'b0;
    end else begin
      row_mid_valid <= diff_valid;
      row_valid     <= row_mid_valid;
    end
  end

  // ==========================================================================
  // Transpose
  // ==========================================================================

  logic                          column_valid;
  logic                          column_last;
  tag_t                          column_tag;
  logic [1:0][7:0][ROW_BITS-1:0] column_data;

  sgpm_transpose #(
    .LANES    (LANES),
    .BITS     (ROW_BITS),
    .TAG_BITS ($bits(tag_t))
  ) u_transpose (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .in_valid  (row_valid),
    .in_row    (row_index),
    .in_tag    (row_tag),
    .in_data   (row_data),
    .out_valid (column_valid),
    .out_last  (column_last),
    .out_tag   (column_tag),
    .out_data  (column_data)
  );

  // ==========================================================================
  // Column transforms
  // ==========================================================================

  logic                          col_mid_valid;
  logic                          col_valid;
  logic                          col_mid_last;
  logic                          col_last;
  tag_t                          col_mid_tag;
  tag_t                          col_tag;
  logic [1:0][7:0][COL_BITS-1:0] col_data;
  logic                          col_mid_clk;
  logic                          col_out_clk;

  sgpm_clock_gate u_col_mid_gate (
    .clk_in  (clk),
    .enable  (column_valid),
    .test_en (scan_en),
    .clk_out (col_mid_clk)
  );

  sgpm_clock_gate u_col_out_gate (
    .clk_in  (clk),
    .enable  (col_mid_valid),
    .test_en (scan_en),
    .clk_out (col_out_clk)
  );

  for (genvar column = 0; column < 2; column++) begin : g_column
    sgpm_hadamard8 #(
      .IN_BITS (ROW_BITS)
    ) u_hadamard (
      .clk_mid  (col_mid_clk),
      .clk_out  (col_out_clk),
      .in_data  (column_data[column]),
      .out_data (col_data[column])
    );
  end

  always_ff @(posedge col_mid_clk) begin
    col_mid_last <= column_last;
    col_mid_tag  <= column_tag;
  end

  always_ff @(posedge col_out_clk) begin
    col_last <= col_mid_last;
    col_tag  <= col_mid_tag;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      col_mid_valid <= 1'b0;
      col_valid     <= 1'b0;
    end else begin
      col_mid_valid <= column_valid;
      col_valid     <= col_mid_valid;
    end
  end

  // ==========================================================================
  // Absolute values, group sums
  // ==========================================================================

  // |x| is taken as the ones' complement plus one, and the ones of each group
  // are added as a count, so no value needs its own incrementer.
  logic [3:0][GROUP_BITS-1:0] group_sum;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_sum[group] = '0;
      for (int entry = 0; entry < 4; entry++) begin
        logic [COL_BITS-1:0] value;
        value = col_data[group/2][4*(group%2) + entry];
        group_sum[group] = group_sum[group]
                         + GROUP_BITS'(value[COL_BITS-2:0] ^ {(COL_BITS-1){value[COL_BITS-1]}})
                         + GROUP_BITS'(value[COL_BITS-1]);
      end
    end
  end

  logic                       group_valid;
  logic                       group_last;
  tag_t                       group_tag;
  logic [3:0][GROUP_BITS-1:0] group_q;
  logic                       group_clk;

  sgpm_clock_gate u_group_gate (
    .clk_in  (clk),
    .enable  (col_valid),
    .test_en (scan_en),
    .clk_out (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_q    <= group_sum;
    group_last <= col_last;
    group_tag  <= col_tag;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      group_valid <= 1'b0;
    else
      group_valid <= col_valid;
  end

  // ==========================================================================
  // Column pair sum
  // ==========================================================================

  // The sum of any columns of one block is at most 64 * 8 * 1023, so 19 bits
  // hold it exactly.
  logic                 pair_valid;
  logic                 pair_last;
  tag_t                 pair_tag;
  logic [PAIR_BITS-1:0] pair_sum;

  always_ff @(posedge clk) begin
    if (core_rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= group_valid;
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      pair_sum  <= PAIR_BITS'(group_q[0] + group_q[1]) + PAIR_BITS'(group_q[2] + group_q[3]);
      pair_last <= group_last;
      pair_tag  <= group_tag;
    end
  end

  // ==========================================================================
  // Candidate accumulation
  // ==========================================================================

  logic [COST_BITS-1:0] total;
  logic [COST_BITS-1:0] total_next;
  logic                 candidate_done;

  assign total_next     = total + COST_BITS'(pair_sum);
  assign candidate_done = pair_valid && pair_last && pair_tag.last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      total      <= '0;
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= candidate_done;
      if (candidate_done)
        total <= '0;
      else if (pair_valid)
        total <= total_next;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_done) begin
      cost         <= total_next;
      cost_cand    <= pair_tag.cand;
      cost_last_cu <= pair_tag.last_cu;
    end
  end

endmodule
