// ----------------------------------------------------------------------------
// sgpm_pred.sv : angular predictor, eight samples per cycle
// ----------------------------------------------------------------------------

module sgpm_pred
  import sgpm_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          scan_en,

  input  logic                          win_valid,
  output logic                          win_ready,
  input  cu_desc_t                      win_desc,
  input  logic [WINDOW_LINE*10-1:0]     win_main_top,
  input  logic [(WINDOW_LINE-1)*10-1:0] win_left,

  input  logic [1:0]                    set_free,

  output logic                          pw_en,
  output logic                          pw_set,
  output logic [1:0]                    pw_slot,
  output logic [5:0]                    pw_addr,
  output logic [WORD_BITS-1:0]          pw_data,

  output logic                          job_valid,
  input  logic                          job_ready,
  output cu_desc_t                      job_desc,
  output logic                          job_set,

  output logic                          busy
);

  // ==========================================================================
  // Mode tables
  // ==========================================================================

  function automatic logic [5:0] angle_magnitude(input logic [4:0] index);
    case (index)
      5'd0:    return 6'd32;
      5'd1:    return 6'd29;
      5'd2:    return 6'd26;
      5'd3:    return 6'd23;
      5'd4:    return 6'd20;
      5'd5:    return 6'd18;
      5'd6:    return 6'd16;
      5'd7:    return 6'd14;
      5'd8:    return 6'd12;
      5'd9:    return 6'd10;
      5'd10:   return 6'd8;
      5'd11:   return 6'd6;
      5'd12:   return 6'd4;
      5'd13:   return 6'd3;
      5'd14:   return 6'd2;
      5'd15:   return 6'd1;
      default: return 6'd0;
    endcase
  endfunction

  // intraPredAngle of a mode; modes outside 2..66 are taken as the nearest end
  function automatic logic signed [6:0] angle_of(input logic [6:0] mode);
    logic [6:0] clamped;
    clamped = (mode < 7'd2) ? 7'd2 : ((mode > 7'd66) ? 7'd66 : mode);
    if (clamped <= 7'd18) begin
      return $signed({1'b0, angle_magnitude(5'(clamped - 7'd2))});
    end else if (clamped <= 7'd34) begin
      return -$signed({1'b0, angle_magnitude(5'(7'd34 - clamped))});
    end else if (clamped <= 7'd49) begin
      return -$signed({1'b0, angle_magnitude(5'(clamped - 7'd34))});
    end else begin
      return $signed({1'b0, angle_magnitude(5'(7'd66 - clamped))});
    end
  endfunction

  function automatic logic [14:0] inverse_of(input logic signed [6:0] angle);
    case (angle)
      -7'sd1:  return 15'd16384;
      -7'sd2:  return 15'd8192;
      -7'sd3:  return 15'd5461;
      -7'sd4:  return 15'd4096;
      -7'sd6:  return 15'd2731;
      -7'sd8:  return 15'd2048;
      -7'sd10: return 15'd1638;
      -7'sd12: return 15'd1365;
      -7'sd14: return 15'd1170;
      -7'sd16: return 15'd1024;
      -7'sd18: return 15'd910;
      -7'sd20: return 15'd819;
      -7'sd23: return 15'd712;
      -7'sd26: return 15'd630;
      -7'sd29: return 15'd565;
      default: return 15'd512;
    endcase
  endfunction

  // Slots with a non-negative angle go first, so the projections are built
  // back to back at the end of the CU.
  function automatic logic [3:0][1:0] slot_order(input logic [2:0] nang,
                                                 input logic [3:0][6:0] mode);
    logic [3:0][1:0] order;
    logic [2:0]      count;
    order = '0;
    count = '0;
    for (int s = 0; s < 4; s++) begin
      if (3'(s) < nang && !(angle_of(mode[s]) < 0)) begin
        order[count[1:0]] = 2'(s);
        count             = count + 3'd1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (3'(s) < nang && angle_of(mode[s]) < 0) begin
        order[count[1:0]] = 2'(s);
        count             = count + 3'd1;
      end
    end
    return order;
  endfunction

  // ==========================================================================
  // CU sequence
  // ==========================================================================

  localparam logic [1:0] PH_IDLE  = 2'd0;
  localparam logic [1:0] PH_RUN   = 2'd1;
  localparam logic [1:0] PH_DRAIN = 2'd2;
  localparam logic [1:0] PH_JOB   = 2'd3;

  logic [1:0]      phase;
  logic            set_next;
  logic            start;
  logic            issue;
  logic            issue_last;
  logic            release_window;
  logic            write_last;
  logic            job_fire;
  cu_desc_t        desc;
  logic [3:0][1:0] order_next;
  logic [3:0][1:0] order;
  logic            clk_desc;

  assign order_next = slot_order(win_desc.nang, win_desc.mode);

  assign start     = (phase == PH_IDLE) & win_valid & set_free[set_next];
  assign job_valid = phase == PH_JOB;
  assign job_fire  = job_valid & job_ready;
  assign job_desc  = desc;
  assign win_ready = release_window;
  assign busy      = phase != PH_IDLE;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase    <= PH_IDLE;
      set_next <= 1'b0;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (start) begin
            phase <= PH_RUN;
          end
        end
        PH_RUN: begin
          if (issue_last) begin
            phase <= PH_DRAIN;
          end
        end
        PH_DRAIN: begin
          if (write_last) begin
            phase <= PH_JOB;
          end
        end
        default: begin
          if (job_fire) begin
            phase    <= PH_IDLE;
            set_next <= !set_next;
          end
        end
      endcase
    end
  end

  sgpm_clock_gate u_gate_desc (
    .clk_in  (clk),
    .enable  (start),
    .test_en (scan_en),
    .clk_out (clk_desc)
  );

  always_ff @(posedge clk_desc) begin
    desc    <= win_desc;
    order   <= order_next;
    job_set <= set_next;
  end

  // ==========================================================================
  // Projection build ahead of use
  // ==========================================================================

  // Works through the slots of the CU whose window is presented, in issue
  // order, one projection at a time; restarts when the window is released.
  // The bank holds one projection, written while its angle issues: the next
  // build starts when the angle that owns the bank issues its second last
  // row, so back to back negative angles issue without a gap.
  localparam logic [1:0] BU_IDLE = 2'd0;
  localparam logic [1:0] BU_RUN  = 2'd1;
  localparam logic [1:0] BU_DONE = 2'd2;

  logic [1:0]        build_state;
  logic [2:0]        build_next;
  logic [1:0]        build_index;
  logic              build_fresh;
  logic              build_ready;
  logic              build_free;
  logic              build_start;
  logic              build_done;
  logic              handover;
  logic signed [6:0] build_angle;
  logic [6:0]        build_mode;
  logic [32*10-1:0]  project;

  assign build_mode  = win_desc.mode[order_next[build_next[1:0]]];
  assign build_angle = angle_of(build_mode);
  assign build_free  = (build_state == BU_IDLE) | handover;
  assign build_start = build_free & win_valid & !release_window
                     & (build_next < win_desc.nang) & (build_angle < 0);

  always_ff @(posedge clk) begin
    if (core_rst || release_window) begin
      build_state <= BU_IDLE;
      build_next  <= '0;
      build_fresh <= 1'b0;
    end else begin
      build_fresh <= build_start;
      if (build_free && win_valid && build_next < win_desc.nang) begin
        build_next <= build_next + 3'd1;
      end
      if (build_start) begin
        build_state <= BU_RUN;
        build_index <= build_next[1:0];
      end else if (handover) begin
        build_state <= BU_IDLE;
      end else if (build_state == BU_RUN && build_done) begin
        build_state <= BU_DONE;
      end
    end
  end

  // The first row may issue two cycles after the build starts: each row
  // then reads only entries that are already written.
  assign build_ready = ((build_state == BU_RUN) & !build_fresh) | (build_state == BU_DONE);

  sgpm_pred_project u_project (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .build_start  (build_start),
    .build_vert   (build_mode >= 7'd34),
    .build_inv    (inverse_of(build_angle)),
    .size         (win_desc.size),
    .win_main_top (win_main_top),
    .win_left     (win_left),
    .build_done   (build_done),
    .project      (project)
  );

  // ==========================================================================
  // Row issue
  // ==========================================================================

  // Rows go strip by strip (8 columns, all N rows) so that the horizontal
  // lane offsets stay fixed for a strip; the word address is free in order.
  // A horizontal negative angle takes the row pairs of a strip from the last
  // to the first, because its first rows reach furthest into the projection.
  logic [1:0]         angle_index;
  logic [1:0]         strip;
  logic [4:0]         row;
  logic [4:0]         row_turn;
  logic [4:0]         issue_row;
  logic signed [6:0]  angle;
  logic               vert;
  logic signed [11:0] row_pos;
  logic signed [11:0] lane_pos [8];
  logic [1:0]         size;
  logic [4:0]         row_last;
  logic [1:0]         strip_last;
  logic               first_row;
  logic               angle_end;
  logic               angle_turn;
  logic               cu_end;
  logic [6:0]         load_mode;
  logic signed [6:0]  load_angle;
  logic               load_angle_now;

  assign size = desc.size;

  always_comb begin
    case (size)
      2'd0: begin
        row_last   = 5'd7;
        strip_last = 2'd0;
      end
      2'd1: begin
        row_last   = 5'd15;
        strip_last = 2'd1;
      end
      default: begin
        row_last   = 5'd31;
        strip_last = 2'd3;
      end
    endcase
  end

  assign first_row  = (strip == 2'd0) & (row == 5'd0);
  assign angle_end  = (strip == strip_last) & (row == row_last);
  assign angle_turn = (strip == strip_last) & (row == row_last - 5'd1);
  assign cu_end     = angle_end & (3'(angle_index) + 3'd1 >= desc.nang);
  assign handover   = issue & angle_turn & (angle < 0) & (build_state != BU_IDLE) & (build_index == angle_index);
  assign issue      = (phase == PH_RUN)
                    & (!first_row | !(angle < 0) | (build_ready & (build_index == angle_index)));
  assign issue_last = issue & cu_end;

  assign row_turn  = (!vert && angle < 0) ? {row_last[4:1], 1'b0} : 5'd0;
  assign issue_row = row ^ row_turn;

  assign load_angle_now = start | (issue & angle_end & !cu_end);
  assign load_mode      = start ? win_desc.mode[order_next[0]] : desc.mode[order[angle_index + 2'd1]];
  assign load_angle     = angle_of(load_mode);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      angle_index <= '0;
      strip      <= '0;
      row        <= '0;
    end else if (start) begin
      angle_index <= '0;
      strip      <= '0;
      row        <= '0;
    end else if (issue) begin
      if (row == row_last) begin
        row <= '0;
        if (strip == strip_last) begin
          strip      <= '0;
          angle_index <= angle_index + 2'd1;
        end else begin
          strip <= strip + 2'd1;
        end
      end else begin
        row <= row + 5'd1;
      end
    end
  end

  // (y+1)*A for the vertical class, (x+1)*A per lane for the horizontal class
  always_ff @(posedge clk) begin
    if (load_angle_now) begin
      angle   <= load_angle;
      vert    <= load_mode >= 7'd34;
      row_pos <= 12'(load_angle);
      for (int l = 0; l < 8; l++) begin
        lane_pos[l] <= 12'(load_angle) * 12'(l + 1);
      end
    end else if (issue) begin
      if (row == row_last) begin
        row_pos <= 12'(angle);
        for (int l = 0; l < 8; l++) begin
          lane_pos[l] <= lane_pos[l] + (12'(angle) <<< 3);
        end
      end else begin
        row_pos <= row_pos + 12'(angle);
      end
    end
  end

  // ==========================================================================
  // Stage 1: window start, lane offsets and fractions
  // ==========================================================================

  logic signed [6:0] lane_index [8];
  logic signed [6:0] index_min;
  logic signed [7:0] base;
  logic [6:0]        issue_start;
  logic [7:0][2:0]   issue_offset;
  logic [7:0][4:0]   issue_frac;
  logic [5:0]        issue_addr;
  logic [3:0]        block;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_index[l] = 7'(lane_pos[l] >>> 5);
    end
    index_min = (angle < 0) ? lane_index[7] : lane_index[0];
    if (vert) begin
      base = 8'({3'd0, strip, 3'd0}) + 8'(row_pos >>> 5) + 8'sd1;
      for (int l = 0; l < 8; l++) begin
        issue_offset[l] = 3'(l);
        issue_frac[l]   = row_pos[4:0];
      end
    end else begin
      base = 8'({3'd0, issue_row}) + 8'(index_min) + 8'sd1;
      for (int l = 0; l < 8; l++) begin
        issue_offset[l] = 3'(lane_index[l] - index_min);
        issue_frac[l]   = lane_pos[l][4:0];
      end
    end
    issue_start = 7'(base + 8'sd32);
    block       = 4'({2'd0, issue_row[4:3]} << size) + 4'(strip);
    issue_addr  = {block, issue_row[2:1]};
  end

  logic            s1_valid;
  logic            s1_vert;
  logic [6:0]      s1_start;
  logic [7:0][2:0] s1_offset;
  logic [7:0][4:0] s1_frac;
  logic [5:0]      s1_addr;
  logic            s1_odd;
  logic [1:0]      s1_slot;
  logic            s1_last;
  logic            clk_s1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  sgpm_clock_gate u_gate_s1 (
    .clk_in  (clk),
    .enable  (issue),
    .test_en (scan_en),
    .clk_out (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    s1_vert   <= vert;
    s1_start  <= issue_start;
    s1_offset <= issue_offset;
    s1_frac   <= issue_frac;
    s1_addr   <= issue_addr;
    s1_odd    <= issue_row[0];
    s1_slot   <= order[angle_index];
    s1_last   <= cu_end;
  end

  // The last row has read the window once it leaves stage 1.
  assign release_window = s1_valid & s1_last;

  // ==========================================================================
  // Stage 2: window read
  // ==========================================================================

  logic [7:0][9:0]  fetch_sample;
  logic [7:0][10:0] fetch_slope;

  sgpm_pred_fetch u_fetch (
    .vert         (s1_vert),
    .size         (size),
    .win_main_top (win_main_top),
    .win_left     (win_left),
    .project      (project),
    .start        (s1_start),
    .offset       (s1_offset),
    .sample       (fetch_sample),
    .slope        (fetch_slope)
  );

  logic             s2_valid;
  logic [7:0][9:0]  s2_sample;
  logic [7:0][10:0] s2_slope;
  logic [7:0][4:0]  s2_frac;
  logic [5:0]       s2_addr;
  logic             s2_odd;
  logic [1:0]       s2_slot;
  logic             s2_last;
  logic             clk_s2;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  sgpm_clock_gate u_gate_s2 (
    .clk_in  (clk),
    .enable  (s1_valid),
    .test_en (scan_en),
    .clk_out (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    s2_sample <= fetch_sample;
    s2_slope  <= fetch_slope;
    s2_frac   <= s1_frac;
    s2_addr   <= s1_addr;
    s2_odd    <= s1_odd;
    s2_slot   <= s1_slot;
    s2_last   <= s1_last;
  end

  // ==========================================================================
  // Stage 3: interpolation and word gather
  // ==========================================================================

  logic [7:0][9:0] row_pred;
  logic [7:0][9:0] even_row;
  logic            pw_last;
  logic            clk_even;
  logic            clk_word;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    sgpm_pred_interp u_interp (
      .sample (s2_sample[l]),
      .slope  (s2_slope[l]),
      .frac   (s2_frac[l]),
      .pred   (row_pred[l])
    );
  end

  sgpm_clock_gate u_gate_even (
    .clk_in  (clk),
    .enable  (s2_valid & !s2_odd),
    .test_en (scan_en),
    .clk_out (clk_even)
  );

  sgpm_clock_gate u_gate_word (
    .clk_in  (clk),
    .enable  (s2_valid & s2_odd),
    .test_en (scan_en),
    .clk_out (clk_word)
  );

  always_ff @(posedge clk_even) begin
    even_row <= row_pred;
  end

  always_ff @(posedge clk_word) begin
    pw_data <= {row_pred, even_row};
    pw_addr <= s2_addr;
    pw_slot <= s2_slot;
    pw_last <= s2_last;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pw_en <= 1'b0;
    end else begin
      pw_en <= s2_valid & s2_odd;
    end
  end

  assign pw_set     = job_set;
  assign write_last = pw_en & pw_last;

endmodule
