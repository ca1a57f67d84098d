// ----------------------------------------------------------------------------
// sgpm_gpm_weight.sv : GPM blend weight per sample lane
// ----------------------------------------------------------------------------

module sgpm_gpm_weight #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [5:0]            in_split,
  input  logic [1:0]            in_size,
  input  logic [5:0]            in_word,
  output logic [LANES-1:0][3:0] weight
);

  // ==========================================================================
  // Split and distance tables
  // ==========================================================================

  localparam logic [4:0] ANGLE [64] = '{
     0,  0,  2,  2,  2,  2,  3,  3,  3,  3,  4,  4,  4,  4,  5,  5,
     5,  5,  8,  8, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13,
    14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19, 20, 20, 20, 21,
    21, 21, 24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30
  };

  localparam logic [1:0] DISTANCE [64] = '{
    1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1,
    2, 3, 1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3,
    0, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1,
    2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3
  };

  localparam logic signed [4:0] DIS_LUT [32] = '{
     8,  8,  8,  8,  4,  4,  2,  1,  0, -1, -2, -4, -4, -8, -8, -8,
    -8, -8, -8, -8, -4, -4, -2, -1,  0,  1,  2,  4,  4,  8,  8,  8
  };

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // value times a factor of 0, +-1, +-2, +-4 or +-8
  function automatic logic signed [10:0] scale(input logic signed [7:0] value,
                                               input logic signed [4:0] factor);
    logic signed [10:0] wide;
    logic signed [10:0] result;
    wide = 11'(value);
    unique case (factor)
      5'sd1   : result = wide;
      5'sd2   : result = wide <<< 1;
      5'sd4   : result = wide <<< 2;
      5'sd8   : result = wide <<< 3;
      -5'sd1  : result = -wide;
      -5'sd2  : result = -(wide <<< 1);
      -5'sd4  : result = -(wide <<< 2);
      -5'sd8  : result = -(wide <<< 3);
      default : result = '0;
    endcase
    return result;
  endfunction

  // 2 * column * factor, a constant per lane
  function automatic logic signed [10:0] column_step(input int column,
                                                     input logic signed [4:0] factor);
    logic signed [10:0] result;
    unique case (factor)
      5'sd1   : result = 11'(2 * column);
      5'sd2   : result = 11'(4 * column);
      5'sd4   : result = 11'(8 * column);
      5'sd8   : result = 11'(16 * column);
      -5'sd1  : result = 11'(-2 * column);
      -5'sd2  : result = 11'(-4 * column);
      -5'sd4  : result = 11'(-8 * column);
      -5'sd8  : result = 11'(-16 * column);
      default : result = '0;
    endcase
    return result;
  endfunction

  // Clip3(0, 8, level >> 3)
  function automatic logic [3:0] clip_weight(input logic signed [10:0] level);
    logic [3:0] result;
    if (level[10])
      result = 4'd0;
    else if (level[9:6] != 4'd0)
      result = 4'd8;
    else
      result = {1'b0, level[5:3]};
    return result;
  endfunction

  // ==========================================================================
  // Word base
  // ==========================================================================

  // The level below is 32 +- wIdx + 4 at column 0 of each row of the word. The
  // sign of partFlip is folded into the two factors, so no lane negates.
  logic [4:0]         angle;
  logic [1:0]         distance;
  logic signed [4:0]  factor_x;
  logic signed [4:0]  factor_y;
  logic               flip;
  logic               shift_hor;
  logic signed [6:0]  half_size;
  logic signed [6:0]  shift_size;
  logic signed [6:0]  offset_x;
  logic signed [6:0]  offset_y;
  logic [1:0]         block_x;
  logic [1:0]         block_y;
  logic signed [7:0]  pos_x;
  logic signed [7:0]  pos_y;
  logic signed [10:0] level_row0;
  logic signed [10:0] level_row1;

  always_comb begin
    angle     = ANGLE[in_split];
    distance  = DISTANCE[in_split];
    flip      = !(angle >= 5'd13 && angle <= 5'd27);
    shift_hor = angle[3:0] == 4'd0;
    factor_x  = flip ? DIS_LUT[angle] : -DIS_LUT[angle];
    factor_y  = flip ? DIS_LUT[5'(angle + 5'd8)] : -DIS_LUT[5'(angle + 5'd8)];

    half_size  = 7'sd4 <<< in_size;
    shift_size = 7'(distance) <<< in_size;
    if (angle[4])
      shift_size = -shift_size;
    offset_x = -half_size;
    offset_y = -half_size;
    if (shift_hor)
      offset_x = offset_x + shift_size;
    else
      offset_y = offset_y + shift_size;

    unique case (in_size)
      2'd0    : {block_y, block_x} = 4'd0;
      2'd1    : {block_y, block_x} = {1'b0, in_word[3], 1'b0, in_word[2]};
      default : {block_y, block_x} = in_word[5:2];
    endcase

    pos_x = 8'sd2 * (8'(block_x) * 8'sd8 + 8'(offset_x)) + 8'sd1;
    pos_y = 8'sd2 * (8'(block_y) * 8'sd8 + 8'(in_word[1:0]) * 8'sd2 + 8'(offset_y)) + 8'sd1;

    level_row0 = scale(pos_x, factor_x) + scale(pos_y, factor_y) + 11'sd36;
    level_row1 = scale(pos_x, factor_x) + scale(8'(pos_y + 8'sd2), factor_y) + 11'sd36;
  end

  logic               base_valid;
  logic signed [10:0] base_row0;
  logic signed [10:0] base_row1;
  logic signed [4:0]  base_factor_x;
  logic               base_clk;

  sgpm_clock_gate u_base_gate (
    .clk_in  (clk),
    .enable  (in_valid),
    .test_en (scan_en),
    .clk_out (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_row0     <= level_row0;
    base_row1     <= level_row1;
    base_factor_x <= factor_x;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      base_valid <= 1'b0;
    else
      base_valid <= in_valid;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // At 8 lanes the two rows of a word go out on consecutive cycles from the
  // same base, which holds because words come at most one per two cycles.
  logic second_row;
  logic weight_load;

  if (LANES == 16) begin : g_rows_together
    assign second_row  = 1'b0;
    assign weight_load = base_valid;
  end else begin : g_rows_apart
    always_ff @(posedge clk) begin
      if (core_rst)
        second_row <= 1'b0;
      else
        second_row <= base_valid;
    end
    assign weight_load = base_valid | second_row;
  end

  logic [LANES-1:0][3:0] lane_weight;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [10:0] row_level;
    logic signed [10:0] level;

    assign row_level         = (lane >= 8 || second_row) ? base_row1 : base_row0;
    assign level             = row_level + column_step(lane % 8, base_factor_x);
    assign lane_weight[lane] = clip_weight(level);
  end

  logic weight_clk;

  sgpm_clock_gate u_weight_gate (
    .clk_in  (clk),
    .enable  (weight_load),
    .test_en (scan_en),
    .clk_out (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= lane_weight;
  end

endmodule
