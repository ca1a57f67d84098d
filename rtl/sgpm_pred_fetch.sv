// ----------------------------------------------------------------------------
// sgpm_pred_fetch.sv : reference window read for eight lanes
// ----------------------------------------------------------------------------

module sgpm_pred_fetch
  import sgpm_pkg::*;
(
  input  logic                          vert,
  input  logic [1:0]                    size,
  input  logic [WINDOW_LINE*10-1:0]     win_main_top,
  input  logic [(WINDOW_LINE-1)*10-1:0] win_left,
  input  logic [32*10-1:0]              project,
  input  logic [6:0]                    start,
  input  logic [7:0][2:0]               offset,
  output logic [7:0][9:0]               sample,
  output logic [7:0][10:0]              slope
);

  // ==========================================================================
  // Extended main reference
  // ==========================================================================

  // Entry z holds main[z - 32]: the projected side line below 32, the main
  // line from 32, and main[2N+1] = main[2N] at the first entry past the line.
  localparam int ENTRIES = 98;

  logic [9:0] main_line [65];
  logic [9:0] extended  [ENTRIES];

  always_comb begin
    main_line[0] = win_main_top[9:0];
    for (int i = 1; i < 65; i++) begin
      main_line[i] = vert ? win_main_top[10*i +: 10] : win_left[10*(i-1) +: 10];
    end

    for (int z = 0; z < 32; z++) begin
      extended[z] = project[10*(31-z) +: 10];
    end
    for (int i = 0; i < 65; i++) begin
      extended[32+i] = main_line[i];
    end
    extended[97] = main_line[64];
    if (size == 2'd0) begin
      extended[49] = main_line[16];
    end
    if (size == 2'd1) begin
      extended[65] = main_line[32];
    end
  end

  // ==========================================================================
  // Logarithmic shifter
  // ==========================================================================

  // Largest step first, so every level only keeps the entries still
  // reachable by the nine outputs.
  logic [9:0] level [8][ENTRIES];

  always_comb begin
    level[0] = extended;
    for (int b = 0; b < 7; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (start[6-b] && i + (64 >> b) < ENTRIES) begin
          level[b+1][i] = level[b][i + (64 >> b)];
        end else begin
          level[b+1][i] = level[b][i];
        end
      end
    end
  end

  // ==========================================================================
  // Lane pairs
  // ==========================================================================

  logic [9:0]  window [9];
  logic [10:0] step   [8];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      window[k] = level[7][k];
    end
    for (int k = 0; k < 8; k++) begin
      step[k] = {1'b0, window[k+1]} - {1'b0, window[k]};
    end
    for (int lane = 0; lane < 8; lane++) begin
      sample[lane] = window[{1'b0, offset[lane]}];
      slope[lane]  = step[offset[lane]];
    end
  end

endmodule
