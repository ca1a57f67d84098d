// ----------------------------------------------------------------------------
// sgpm_pred_project.sv : side line projection for negative angles
// ----------------------------------------------------------------------------

module sgpm_pred_project
  import sgpm_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          scan_en,

  input  logic                          build_start,
  input  logic                          build_vert,
  input  logic [14:0]                   build_inv,
  input  logic [1:0]                    size,
  input  logic [WINDOW_LINE*10-1:0]     win_main_top,
  input  logic [(WINDOW_LINE-1)*10-1:0] win_left,
  output logic                          build_done,

  input  logic                          consume,
  output logic [32*10-1:0]              project
);

  // ==========================================================================
  // Side index sequence
  // ==========================================================================

  // Entry m (1..N) takes side[min((m*|inv| + 256) >> 9, 2N)]. One entry per
  // cycle, the side sample is fetched one cycle after its index.
  logic        running;
  logic [5:0]  count;
  logic [19:0] accum;
  logic        vert;
  logic [14:0] inverse;
  logic [5:0]  index;
  logic        index_valid;
  logic [5:0]  last_count;
  logic [6:0]  limit;
  logic [14:0] quotient;
  logic        shift;

  always_comb begin
    case (size)
      2'd0: begin
        last_count = 6'd8;
        limit      = 7'd16;
      end
      2'd1: begin
        last_count = 6'd16;
        limit      = 7'd32;
      end
      default: begin
        last_count = 6'd32;
        limit      = 7'd64;
      end
    endcase
  end

  assign quotient   = 15'(accum >> 9);
  assign shift      = index_valid;
  assign build_done = index_valid & !running;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running     <= 1'b0;
      index_valid <= 1'b0;
    end else begin
      index_valid <= running;
      if (build_start) begin
        running <= 1'b1;
      end else if (running && count == last_count - 6'd1) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      count   <= '0;
      accum   <= 20'(build_inv) + 20'd256;
      inverse <= build_inv;
      vert    <= build_vert;
    end else if (running) begin
      count <= count + 6'd1;
      accum <= accum + 20'(inverse);
    end
    if (running) begin
      index <= (quotient >= 15'(limit)) ? 6'(limit - 7'd1) : 6'(quotient - 15'd1);
    end
  end

  // ==========================================================================
  // Side sample select
  // ==========================================================================

  logic [9:0] side_sample;

  always_comb begin
    side_sample = '0;
    for (int k = 0; k < 64; k++) begin
      if (index == 6'(k)) begin
        side_sample = vert ? win_left[10*k +: 10] : win_main_top[10*(k+1) +: 10];
      end
    end
  end

  // ==========================================================================
  // Projection banks
  // ==========================================================================

  // The build bank shifts down with the new entry inserted at position N, so
  // entry m sits at position m after N shifts whatever the size.
  logic [31:0][9:0] build_bank;
  logic [31:0][9:0] use_bank;
  logic             clk_build;
  logic             clk_use;

  sgpm_clock_gate u_gate_build (
    .clk_in  (clk),
    .enable  (shift),
    .test_en (scan_en),
    .clk_out (clk_build)
  );

  sgpm_clock_gate u_gate_use (
    .clk_in  (clk),
    .enable  (consume),
    .test_en (scan_en),
    .clk_out (clk_use)
  );

  always_ff @(posedge clk_build) begin
    for (int m = 0; m < 31; m++) begin
      build_bank[m] <= build_bank[m+1];
    end
    build_bank[31] <= side_sample;
    if (size == 2'd0) begin
      build_bank[7] <= side_sample;
    end
    if (size == 2'd1) begin
      build_bank[15] <= side_sample;
    end
  end

  always_ff @(posedge clk_use) begin
    use_bank <= build_bank;
  end

  assign project = use_bank;

endmodule
