// ----------------------------------------------------------------------------
// sgpm_ref.sv : reference line load, substitution and smoothing
// ----------------------------------------------------------------------------

module sgpm_ref
  import sgpm_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          scan_en,

  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  cu_desc_t                      desc,

  input  logic                          beat_valid,
  output logic                          beat_ready,
  input  logic [NBR_BITS-1:0]           beat_data,

  output logic                          win_valid,
  input  logic                          win_ready,
  output cu_desc_t                      win_desc,
  output logic [WINDOW_LINE*10-1:0]     win_main_top,
  output logic [(WINDOW_LINE-1)*10-1:0] win_left,

  output logic                          busy
);

  // ==========================================================================
  // Segments and states
  // ==========================================================================

  localparam int SEG_BL     = 0;
  localparam int SEG_LEFT   = 1;
  localparam int SEG_CORNER = 2;
  localparam int SEG_TOP    = 3;
  localparam int SEG_TR     = 4;

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_LOAD = 2'd1;
  localparam logic [1:0] ST_PROC = 2'd2;
  localparam logic [1:0] ST_FULL = 2'd3;

  typedef logic [7:0][9:0] group_t;

  logic [1:0] state;
  logic [4:0] beat_count;
  logic [3:0] step;
  logic       beat_fire;
  logic       transfer;
  logic       win_release;

  // ==========================================================================
  // Size decode
  // ==========================================================================

  // The descriptor is read while desc_valid is held and popped only when the
  // finished window moves to the output buffer, so no copy is kept here.
  logic [1:0] size;
  logic [4:0] avail;
  logic [3:0] quarter;
  logic [3:0] eighth;
  logic [4:0] last_beat;

  assign size  = desc.size;
  assign avail = desc.avail;

  always_comb begin
    case (size)
      2'd0: begin
        quarter   = 4'd2;
        eighth    = 4'd1;
        last_beat = 5'd4;
      end
      2'd1: begin
        quarter   = 4'd4;
        eighth    = 4'd2;
        last_beat = 5'd8;
      end
      default: begin
        quarter   = 4'd8;
        eighth    = 4'd4;
        last_beat = 5'd16;
      end
    endcase
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  assign beat_ready  = state == ST_LOAD;
  assign beat_fire   = beat_valid & beat_ready;
  assign win_release = win_valid & win_ready;
  assign transfer    = (state == ST_FULL) & (!win_valid | win_ready);
  assign desc_ready  = transfer;
  assign busy        = (state != ST_IDLE) | win_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state      <= ST_IDLE;
      beat_count <= '0;
      step       <= '0;
      win_valid  <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          beat_count <= '0;
          if (desc_valid) begin
            state <= ST_LOAD;
          end
        end
        ST_LOAD: begin
          if (beat_fire) begin
            beat_count <= beat_count + 5'd1;
            if (beat_count == last_beat) begin
              state <= ST_PROC;
              step  <= '0;
            end
          end
        end
        ST_PROC: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= ST_FULL;
          end
        end
        default: begin
          if (transfer) begin
            state <= ST_IDLE;
          end
        end
      endcase

      if (transfer) begin
        win_valid <= 1'b1;
      end else if (win_release) begin
        win_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ring of sample groups
  // ==========================================================================

  // Groups in scan order: positions 0..7 hold the left line groups 7..0
  // (group g = L[8g..8g+7], lane = L index), positions 8..15 hold the top
  // groups 0..7 (group g = {corner, T}[8g..8g+7]). During processing the ring
  // turns once, the head group passes the filter and re-enters at the tail,
  // so every group is back at its own position after 16 steps.
  group_t     ring [16];
  logic [9:0] tail;
  group_t     processed;
  logic [9:0] tail_next;
  logic       rotate;

  assign rotate = state == ST_PROC;

  // Beat targets. L[m] arrives in lane (m+1) mod 8, so lane 7 of a left
  // group comes with the beat after the one that fills lanes 0..6.
  logic [15:0] load_main;
  logic [7:0]  load_last;
  logic        load_tail;

  always_comb begin
    load_main = '0;
    load_last = '0;
    load_tail = 1'b0;
    for (int g = 0; g < 8; g++) begin
      if (beat_fire && beat_count == 5'(g) && 4'(g) <= quarter) begin
        load_main[8+g] = 1'b1;
      end
      if (beat_fire && beat_count == 5'(quarter) + 5'(g) && 4'(g) < quarter) begin
        load_main[7-g] = 1'b1;
      end
      if (beat_fire && beat_count == 5'(quarter) + 5'(g) + 5'd1 && 4'(g) < quarter) begin
        load_last[7-g] = 1'b1;
      end
    end
    if (beat_fire && beat_count == 5'd8 && size == 2'd2) begin
      load_tail = 1'b1;
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_ring
    logic            clk_group;
    logic [6:0][9:0] body;
    logic [9:0]      edge_lane;
    group_t          next_group;

    if (p == 15) begin : g_tail
      assign next_group = processed;
    end else begin : g_body
      assign next_group = ring[p+1];
    end

    assign ring[p] = {edge_lane, body};

    sgpm_clock_gate u_gate_group (
      .clk_in  (clk),
      .enable  (rotate | load_main[p]),
      .test_en (scan_en),
      .clk_out (clk_group)
    );

    if (p < 8) begin : g_left
      logic clk_last;

      sgpm_clock_gate u_gate_last (
        .clk_in  (clk),
        .enable  (rotate | load_last[p]),
        .test_en (scan_en),
        .clk_out (clk_last)
      );

      always_ff @(posedge clk_group) begin
        for (int j = 0; j < 7; j++) begin
          body[j] <= rotate ? next_group[j] : beat_data[10*(j+1) +: 10];
        end
      end

      always_ff @(posedge clk_last) begin
        edge_lane <= rotate ? next_group[7] : beat_data[9:0];
      end
    end else begin : g_top
      always_ff @(posedge clk_group) begin
        for (int j = 0; j < 7; j++) begin
          body[j] <= rotate ? next_group[j] : beat_data[10*j +: 10];
        end
        edge_lane <= rotate ? next_group[7] : beat_data[79:70];
      end
    end
  end

  logic clk_tail;

  sgpm_clock_gate u_gate_tail (
    .clk_in  (clk),
    .enable  (load_tail | (rotate & step == 4'd15)),
    .test_en (scan_en),
    .clk_out (clk_tail)
  );

  always_ff @(posedge clk_tail) begin
    tail <= rotate ? tail_next : beat_data[9:0];
  end

  // ==========================================================================
  // First available sample
  // ==========================================================================

  // Segment heads at their own ring positions, valid before the first turn.
  logic [9:0] head_bl;
  logic [9:0] head_left;
  logic [9:0] head_corner;
  logic [9:0] head_top;
  logic [9:0] head_tr;
  logic [9:0] first_avail;

  always_comb begin
    case (size)
      2'd0: begin
        head_bl   = ring[6][7];
        head_left = ring[7][7];
        head_tr   = ring[9][1];
      end
      2'd1: begin
        head_bl   = ring[4][7];
        head_left = ring[6][7];
        head_tr   = ring[10][1];
      end
      default: begin
        head_bl   = ring[0][7];
        head_left = ring[4][7];
        head_tr   = ring[12][1];
      end
    endcase
    head_corner = ring[8][0];
    head_top    = ring[8][1];

    if (avail[SEG_BL]) begin
      first_avail = head_bl;
    end else if (avail[SEG_LEFT]) begin
      first_avail = head_left;
    end else if (avail[SEG_CORNER]) begin
      first_avail = head_corner;
    end else if (avail[SEG_TOP]) begin
      first_avail = head_top;
    end else if (avail[SEG_TR]) begin
      first_avail = head_tr;
    end else begin
      first_avail = 10'd512;
    end
  end

  // ==========================================================================
  // Group filter
  // ==========================================================================

  logic       is_left;
  logic [3:0] group_left;
  logic [3:0] group_top;
  logic       group_valid;
  logic [2:0] seg_low;
  logic [2:0] seg_high;
  logic [2:0] seg_next;
  logic [9:0] next_raw;
  logic [9:0] carry_in;
  logic [9:0] carry_out;
  logic [9:0] next_sub;
  logic [9:0] carry;
  group_t     raw;
  group_t     sub;
  logic       end_first;
  logic       end_last;

  assign raw        = ring[0];
  assign is_left    = !step[3];
  assign group_left = 4'd7 - {1'b0, step[2:0]};
  assign group_top  = {1'b0, step[2:0]};
  assign carry_in   = (step == 4'd0) ? first_avail : carry;

  // segment of lane 0 (seg_low), of lanes 1..7 (seg_high), of the next sample
  always_comb begin
    if (is_left) begin
      group_valid = group_left < quarter;
      seg_low     = (group_left < eighth) ? 3'(SEG_LEFT) : 3'(SEG_BL);
      seg_high    = seg_low;
    end else begin
      group_valid = group_top <= quarter;
      if (group_top == 4'd0) begin
        seg_low = 3'(SEG_CORNER);
      end else if (group_top <= eighth) begin
        seg_low = 3'(SEG_TOP);
      end else begin
        seg_low = 3'(SEG_TR);
      end
      seg_high = (group_top < eighth) ? 3'(SEG_TOP) : 3'(SEG_TR);
    end

    if (step < 4'd7) begin
      next_raw = ring[1][7];
      seg_next = (group_left - 4'd1 < eighth) ? 3'(SEG_LEFT) : 3'(SEG_BL);
    end else if (step == 4'd7) begin
      next_raw = ring[1][0];
      seg_next = 3'(SEG_CORNER);
    end else if (step == 4'd15) begin
      next_raw = tail;
      seg_next = 3'(SEG_TR);
    end else begin
      next_raw = ring[1][0];
      seg_next = (group_top + 4'd1 <= eighth) ? 3'(SEG_TOP) : 3'(SEG_TR);
    end
  end

  // substitution
  always_comb begin
    if (is_left) begin
      for (int j = 0; j < 8; j++) begin
        sub[j] = avail[seg_low] ? raw[j] : carry_in;
      end
      carry_out = sub[0];
    end else begin
      sub[0] = avail[seg_low] ? raw[0] : carry_in;
      for (int j = 1; j < 8; j++) begin
        sub[j] = avail[seg_high] ? raw[j] : sub[0];
      end
      carry_out = sub[7];
    end
    next_sub = avail[seg_next] ? next_raw : carry_out;
  end

  assign tail_next = next_sub;

  // [1 2 1] smoothing along the scan order, ends kept
  assign end_first = is_left & (group_left == quarter - 4'd1);
  assign end_last  = !is_left & (group_top == quarter);

  always_comb begin
    logic [9:0]  below;
    logic [9:0]  above;
    logic [11:0] total;
    for (int j = 0; j < 8; j++) begin
      below = (j == 0) ? (is_left ? next_sub : carry_in) : sub[j-1];
      above = (j == 7) ? (is_left ? carry_in : next_sub) : sub[j+1];
      total = 12'(below) + {1'b0, sub[j], 1'b0} + 12'(above) + 12'd2;
      if (size == 2'd0) begin
        processed[j] = sub[j];
      end else if (j == 7 && end_first) begin
        processed[j] = sub[j];
      end else if (j == 0 && end_last) begin
        processed[j] = sub[j];
      end else begin
        processed[j] = 10'(total >> 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rotate) begin
      carry <= group_valid ? carry_out : carry_in;
    end
  end

  // ==========================================================================
  // Output window
  // ==========================================================================

  logic clk_window;

  sgpm_clock_gate u_gate_window (
    .clk_in  (clk),
    .enable  (transfer),
    .test_en (scan_en),
    .clk_out (clk_window)
  );

  always_ff @(posedge clk_window) begin
    win_desc <= desc;
    for (int g = 0; g < 8; g++) begin
      for (int j = 0; j < 8; j++) begin
        win_main_top[10*(8*g+j) +: 10] <= ring[8+g][j];
        win_left[10*(8*g+j) +: 10]     <= ring[7-g][j];
      end
    end
    win_main_top[10*64 +: 10] <= tail;
  end

endmodule
