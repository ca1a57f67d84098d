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

  output logic [32*10-1:0]              project
);

  // ==========================================================================
  // Side index sequence
  // ==========================================================================

  // Entry m (1..N) takes side[min((m*|inv| + 256) >> 9, 2N)]. One entry per
  // cycle, the side sample is fetched one cycle after its index. A new build
  // may start in the cycle of the last index of the one before, so the entry
  // slot and the side line travel with the index.
  logic        running;
  logic [5:0]  count;
  logic [19:0] accum;
  logic        vert;
  logic [14:0] inverse;
  logic [5:0]  index;
  logic        index_valid;
  logic [4:0]  index_slot;
  logic        index_vert;
  logic [5:0]  last_count;
  logic [6:0]  limit;
  logic [14:0] quotient;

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
      index      <= (quotient >= 15'(limit)) ? 6'(limit - 7'd1) : 6'(quotient - 15'd1);
      index_slot <= count[4:0];
      index_vert <= vert;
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
        side_sample = index_vert ? win_left[10*k +: 10] : win_main_top[10*(k+1) +: 10];
      end
    end
  end

  // ==========================================================================
  // Projection bank
  // ==========================================================================

  // Entry m is written to slot m-1 while the rows of its angle already issue.
  // The row issue keeps each read behind the write of its entry, and a new
  // build overwrites slot 0 only after the last row of the angle before has
  // read the bank.
  logic [31:0][9:0] bank;

  for (genvar m = 0; m < 32; m++) begin : g_slot
    logic clk_slot;

    sgpm_clock_gate u_gate_slot (
      .clk_in  (clk),
      .enable  (index_valid & (index_slot == 5'(m))),
      .test_en (scan_en),
      .clk_out (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      bank[m] <= side_sample;
    end
  end

  assign project = bank;

endmodule
