// ----------------------------------------------------------------------------
// sgpm_blend.sv : GPM weight and blend lanes
// ----------------------------------------------------------------------------

module sgpm_blend
  import sgpm_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                         clk,
  input  logic                         core_rst,
  input  logic                         scan_en,

  input  logic                         iss_valid,
  input  logic [5:0]                   iss_split,
  input  logic [1:0]                   iss_size,
  input  logic [5:0]                   iss_word,
  input  logic [2:0]                   iss_cand,
  input  logic                         iss_last_word,
  input  logic                         iss_last_cu,

  input  logic [WORD_BITS-1:0]         op_a,
  input  logic [WORD_BITS-1:0]         op_b,
  input  logic [WORD_BITS-1:0]         org_word,

  output logic                         bl_valid,
  output logic [2:0]                   bl_row,
  output logic [2:0]                   bl_cand,
  output logic                         bl_last,
  output logic                         bl_last_cu,
  output logic [LANES*SAMPLE_BITS-1:0] bl_pred,
  output logic [LANES*SAMPLE_BITS-1:0] bl_org
);

  localparam int LANE_BITS = LANES * SAMPLE_BITS;
  localparam int HALF_BITS = WORD_BITS / 2;

  // ==========================================================================
  // Side-band pipeline, issue to data arrival
  // ==========================================================================

  typedef struct packed {
    logic [1:0] pair;
    logic [2:0] cand;
    logic       last_word;
    logic       last_cu;
  } side_t;

  logic [PBUF_LATENCY:1] side_valid;
  side_t [PBUF_LATENCY:1] side;
  logic [5:0]            issue_split;
  logic [1:0]            issue_size;
  logic [5:0]            issue_word;

  always_ff @(posedge clk) begin
    if (core_rst)
      side_valid <= '0;
    else
      side_valid <= {side_valid[PBUF_LATENCY-1:1], iss_valid};
  end

  for (genvar stage = 1; stage <= PBUF_LATENCY; stage++) begin : g_side
    logic side_clk;

    if (stage == 1) begin : g_first
      sgpm_clock_gate u_gate (
        .clk_in  (clk),
        .enable  (iss_valid),
        .test_en (scan_en),
        .clk_out (side_clk)
      );

      side_t entry;

      always_ff @(posedge side_clk) begin
        entry       <= '{pair: iss_word[1:0], cand: iss_cand, last_word: iss_last_word, last_cu: iss_last_cu};
        issue_split <= iss_split;
        issue_size  <= iss_size;
        issue_word  <= iss_word;
      end

      assign side[1] = entry;
    end else begin : g_next
      sgpm_clock_gate u_gate (
        .clk_in  (clk),
        .enable  (side_valid[stage-1]),
        .test_en (scan_en),
        .clk_out (side_clk)
      );

      side_t entry;

      always_ff @(posedge side_clk) begin
        entry <= side[stage-1];
      end

      assign side[stage] = entry;
    end
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  logic [LANES-1:0][3:0] weight;

  sgpm_gpm_weight #(
    .LANES (LANES)
  ) u_weight (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .in_valid (side_valid[1]),
    .in_split (issue_split),
    .in_size  (issue_size),
    .in_word  (issue_word),
    .weight   (weight)
  );

  // ==========================================================================
  // Lane operands
  // ==========================================================================

  logic                 data_valid;
  logic                 row_odd;
  side_t                row_side;
  logic [LANE_BITS-1:0] lane_a;
  logic [LANE_BITS-1:0] lane_b;
  logic [LANE_BITS-1:0] lane_org;

  assign data_valid = side_valid[PBUF_LATENCY];

  if (LANES == 16) begin : g_word_lanes
    assign row_odd  = 1'b0;
    assign row_side = side[PBUF_LATENCY];
    assign lane_a   = op_a;
    assign lane_b   = op_b;
    assign lane_org = org_word;
  end else begin : g_row_lanes
    // Row 2j+1 is held for one cycle because the operand words are valid in
    // their arrival cycle only.
    logic                 odd_valid;
    side_t                odd_side;
    logic [HALF_BITS-1:0] odd_a;
    logic [HALF_BITS-1:0] odd_b;
    logic [HALF_BITS-1:0] odd_org;
    logic                 odd_clk;

    always_ff @(posedge clk) begin
      if (core_rst)
        odd_valid <= 1'b0;
      else
        odd_valid <= data_valid;
    end

    sgpm_clock_gate u_odd_gate (
      .clk_in  (clk),
      .enable  (data_valid),
      .test_en (scan_en),
      .clk_out (odd_clk)
    );

    always_ff @(posedge odd_clk) begin
      odd_side <= side[PBUF_LATENCY];
      odd_a    <= op_a[WORD_BITS-1:HALF_BITS];
      odd_b    <= op_b[WORD_BITS-1:HALF_BITS];
      odd_org  <= org_word[WORD_BITS-1:HALF_BITS];
    end

    assign row_odd  = odd_valid;
    assign row_side = odd_valid ? odd_side : side[PBUF_LATENCY];
    assign lane_a   = odd_valid ? odd_a : op_a[HALF_BITS-1:0];
    assign lane_b   = odd_valid ? odd_b : op_b[HALF_BITS-1:0];
    assign lane_org = odd_valid ? odd_org : org_word[HALF_BITS-1:0];

    // Words must come at least two cycles apart
    always_ff @(posedge clk) begin
      if (!core_rst)
        assert (!(data_valid && odd_valid))
          else $error("sgpm_blend: words closer than two cycles at 8 lanes");
    end
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  // w*A + (8-w)*B is summed as 4*m2 + 2*m1 + m0 + m3, where m_k picks A when
  // weight bit k (or w = 8) is set and B otherwise, so no lane subtracts.
  logic [LANE_BITS-1:0] lane_pred;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [9:0]  sample_a;
    logic [9:0]  sample_b;
    logic [2:0]  pick;
    logic [9:0]  pick0;
    logic [9:0]  pick1;
    logic [9:0]  pick2;
    logic [9:0]  pick3;
    logic [12:0] total;

    assign sample_a = lane_a[SAMPLE_BITS*lane +: SAMPLE_BITS];
    assign sample_b = lane_b[SAMPLE_BITS*lane +: SAMPLE_BITS];
    assign pick     = weight[lane][2:0] | {3{weight[lane][3]}};
    assign pick0    = pick[0] ? sample_a : sample_b;
    assign pick1    = pick[1] ? sample_a : sample_b;
    assign pick2    = pick[2] ? sample_a : sample_b;
    assign pick3    = weight[lane][3] ? sample_a : sample_b;
    assign total    = {1'b0, pick2, 2'b00} + {2'b00, pick1, 1'b0} + {3'b000, pick0} + {3'b000, pick3} + 13'd4;

    assign lane_pred[SAMPLE_BITS*lane +: SAMPLE_BITS] = total[12:3];
  end

  // ==========================================================================
  // Output bank
  // ==========================================================================

  logic out_clk;
  logic out_load;

  assign out_load = data_valid | row_odd;

  sgpm_clock_gate u_out_gate (
    .clk_in  (clk),
    .enable  (out_load),
    .test_en (scan_en),
    .clk_out (out_clk)
  );

  always_ff @(posedge out_clk) begin
    bl_row     <= {row_side.pair, row_odd};
    bl_cand    <= row_side.cand;
    bl_last    <= row_side.last_word & (row_odd | (LANES == 16));
    bl_last_cu <= row_side.last_cu & (row_odd | (LANES == 16));
    bl_pred    <= lane_pred;
    bl_org     <= lane_org;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      bl_valid <= 1'b0;
    else
      bl_valid <= out_load;
  end

endmodule
