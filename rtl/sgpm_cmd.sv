// ----------------------------------------------------------------------------
// sgpm_cmd.sv : command decode, checks and descriptor queue
// ----------------------------------------------------------------------------

module sgpm_cmd
  import sgpm_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        enable,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        desc_valid,
  input  logic        desc_ready,
  output cu_desc_t    desc,

  output logic [4:0]  err_event,
  output logic        halted,
  output logic        busy
);

  // ==========================================================================
  // Beat types and decoder states
  // ==========================================================================

  localparam logic [1:0] TYPE_HEADER = 2'b01;
  localparam logic [1:0] TYPE_CAND0  = 2'b10;
  localparam logic [1:0] TYPE_CAND1  = 2'b11;

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] EXPECT_CAND0  = 2'd1;
  localparam logic [1:0] EXPECT_CAND1  = 2'd2;

  localparam int ERR_SEQUENCE = 0;
  localparam int ERR_MODE     = 1;
  localparam int ERR_SLOT     = 2;
  localparam int ERR_POSITION = 3;
  localparam int ERR_SIZE     = 4;

  // ==========================================================================
  // Input skid buffer
  // ==========================================================================

  // Head in skid_head, so that decode starts from a flop and not a mux
  logic        ready_q;
  logic [63:0] skid_head;
  logic [63:0] skid_tail;
  logic [1:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;

  assign cmd_ready = ready_q & !core_rst;
  assign skid_push = cmd_valid & cmd_ready;

  // Free entries load cmd_data on every cycle, so that the enables do not
  // wait for cmd_valid, which arrives late.
  always_ff @(posedge clk) begin
    if (skid_pop && skid_count == 2'd2) begin
      skid_head <= skid_tail;
    end else if (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop)) begin
      skid_head <= cmd_data;
    end
    if (skid_count != 2'd2 || skid_pop) begin
      skid_tail <= cmd_data;
    end
  end

  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic [63:0] beat;
  logic        beat_present;
  logic [1:0]  beat_type;

  assign beat         = skid_head;
  assign beat_present = skid_count != 2'd0;
  assign beat_type    = beat[63:62];

  logic [1:0] expect_q;
  logic       halted_q;
  logic [2:0] cur_nang;
  logic [3:0] cur_ncand;
  logic       cur_err;

  logic [1:0] desc_count;
  logic       desc_wr;
  logic       desc_rd;
  logic       desc_full;

  assign desc_full = desc_count == 2'd2;

  // Header fields
  logic [1:0] size_raw;
  logic [2:0] x8_raw;
  logic [2:0] y8_raw;
  logic [1:0] size_clamped;
  logic [2:0] grid_mask;
  logic [2:0] hdr_nang;
  logic [3:0] hdr_ncand;
  logic       size_err;
  logic       position_err;
  logic       mode_err;

  logic [MAX_ANGLES-1:0][6:0] mode_clamped;

  assign size_raw     = beat[61:60];
  assign x8_raw       = beat[59:57];
  assign y8_raw       = beat[56:54];
  assign hdr_nang     = {1'b0, beat[53:52]} + 3'd1;
  assign hdr_ncand    = {1'b0, beat[51:49]} + 4'd1;
  assign size_err     = size_raw == 2'd3;
  assign size_clamped = size_err ? 2'd2 : size_raw;

  always_comb begin
    case (size_clamped)
      2'd0:    grid_mask = 3'b111;
      2'd1:    grid_mask = 3'b110;
      default: grid_mask = 3'b100;
    endcase
  end

  assign position_err = |((x8_raw | y8_raw) & ~grid_mask);

  // Every slot is clamped so that no illegal mode reaches the predictor, but
  // only slots below nang raise the error.
  always_comb begin
    mode_err = 1'b0;
    for (int s = 0; s < MAX_ANGLES; s++) begin
      logic [6:0] raw;
      raw = beat[7*s +: 7];
      if (raw < 7'd2) begin
        mode_clamped[s] = 7'd2;
      end else if (raw > 7'd66) begin
        mode_clamped[s] = 7'd66;
      end else begin
        mode_clamped[s] = raw;
      end
      if ((raw < 7'd2 || raw > 7'd66) && s < int'(hdr_nang)) begin
        mode_err = 1'b1;
      end
    end
  end

  // Candidate fields
  logic [1:0] slot_limit;
  logic       cand_beat_one;
  logic       slot_err;
  cand_t [3:0] cand_clamped;

  assign slot_limit    = 2'(cur_nang - 3'd1);
  assign cand_beat_one = beat_type == TYPE_CAND1;

  // Entries at or beyond ncand are written as zero.
  always_comb begin
    slot_err = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [9:0] field;
      logic [3:0] index;
      logic       in_use;
      field  = beat[10*k +: 10];
      index  = {1'b0, cand_beat_one, 2'(k)};
      in_use = index < cur_ncand;
      cand_clamped[k].split  = in_use ? field[5:0] : 6'd0;
      cand_clamped[k].slot_a = !in_use ? 2'd0 : (field[7:6] > slot_limit) ? slot_limit : field[7:6];
      cand_clamped[k].slot_b = !in_use ? 2'd0 : (field[9:8] > slot_limit) ? slot_limit : field[9:8];
      if (in_use && (field[7:6] > slot_limit || field[9:8] > slot_limit)) begin
        slot_err = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sequence control
  // ==========================================================================

  logic sequence_ok;
  logic sequence_err;
  logic take_header;
  logic take_cand0;
  logic take_cand1;
  logic cu_complete;
  logic [1:0] expect_next;
  logic halted_next;

  always_comb begin
    case (expect_q)
      EXPECT_HEADER: sequence_ok = beat_type == TYPE_HEADER;
      EXPECT_CAND0:  sequence_ok = beat_type == TYPE_CAND0;
      default:       sequence_ok = beat_type == TYPE_CAND1;
    endcase
  end

  assign sequence_err = beat_present & !halted_q & !sequence_ok;
  assign take_header  = beat_present & !halted_q & sequence_ok & expect_q == EXPECT_HEADER & !desc_full;
  assign take_cand0   = beat_present & !halted_q & sequence_ok & expect_q == EXPECT_CAND0;
  assign take_cand1   = beat_present & !halted_q & sequence_ok & expect_q == EXPECT_CAND1;
  assign cu_complete  = (take_cand0 & cur_ncand <= 4'd4) | take_cand1;

  // Every beat leaves the skid buffer at once, dropped while halted, except
  // a header that waits for a free queue entry. Written out flat because it
  // selects 128 flops.
  logic header_wait;

  assign header_wait = !halted_q & (expect_q == EXPECT_HEADER) & (beat_type == TYPE_HEADER) & desc_full;
  assign skid_pop    = beat_present & !header_wait;

  always_comb begin
    expect_next = expect_q;
    if (sequence_err) begin
      expect_next = EXPECT_HEADER;
    end else if (take_header) begin
      expect_next = EXPECT_CAND0;
    end else if (take_cand0) begin
      expect_next = (cur_ncand > 4'd4) ? EXPECT_CAND1 : EXPECT_HEADER;
    end else if (take_cand1) begin
      expect_next = EXPECT_HEADER;
    end
  end

  assign halted_next = halted_q | sequence_err;

  // The port ready is registered, so it is decided one cycle ahead. With
  // ENABLE low a beat is taken only when the skid buffer is empty and the
  // decoder waits for a candidate beat, so no header can slip in.
  logic ready_next;

  assign ready_next = !halted_next
                    & (enable ? (skid_count_next <= 2'd1)
                              : (skid_count_next == 2'd0 && expect_next != EXPECT_HEADER));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q   <= 1'b0;
      expect_q  <= EXPECT_HEADER;
      halted_q  <= 1'b0;
      err_event <= 5'd0;
    end else begin
      ready_q   <= ready_next;
      expect_q  <= expect_next;
      halted_q  <= halted_next;
      err_event[ERR_SEQUENCE] <= sequence_err;
      err_event[ERR_MODE]     <= take_header & mode_err;
      err_event[ERR_SLOT]     <= (take_cand0 | take_cand1) & slot_err;
      err_event[ERR_POSITION] <= take_header & position_err;
      err_event[ERR_SIZE]     <= take_header & size_err;
    end
  end

  // Header values used by the candidate beats
  always_ff @(posedge clk) begin
    if (take_header) begin
      cur_nang  <= hdr_nang;
      cur_ncand <= hdr_ncand;
      cur_err   <= mode_err | position_err | size_err;
    end else if (take_cand0) begin
      cur_err   <= cur_err | slot_err;
    end
  end

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  // The CU is assembled in place in the entry at the write pointer and the
  // entry is pushed with the last candidate beat. A dropped CU leaves the
  // pointer where it was.
  cu_desc_t desc_mem [2];
  logic     desc_push;
  logic     desc_pop;

  assign desc_push = cu_complete;
  assign desc_pop  = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (take_header) begin
      desc_mem[desc_wr].size      <= size_clamped;
      desc_mem[desc_wr].x8        <= x8_raw & grid_mask;
      desc_mem[desc_wr].y8        <= y8_raw & grid_mask;
      desc_mem[desc_wr].nang      <= hdr_nang;
      desc_mem[desc_wr].ncand     <= hdr_ncand;
      desc_mem[desc_wr].avail     <= beat[48:44];
      desc_mem[desc_wr].mode      <= mode_clamped;
      desc_mem[desc_wr].field_err <= mode_err | position_err | size_err;
    end
    if (take_cand0) begin
      desc_mem[desc_wr].cand[3:0] <= cand_clamped;
      desc_mem[desc_wr].cand[7:4] <= '0;
      desc_mem[desc_wr].field_err <= cur_err | slot_err;
    end
    if (take_cand1) begin
      desc_mem[desc_wr].cand[7:4] <= cand_clamped;
      desc_mem[desc_wr].field_err <= cur_err | slot_err;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      desc_wr    <= 1'b0;
      desc_rd    <= 1'b0;
      desc_count <= 2'd0;
    end else begin
      desc_wr    <= desc_wr ^ desc_push;
      desc_rd    <= desc_rd ^ desc_pop;
      desc_count <= desc_count + {1'b0, desc_push} - {1'b0, desc_pop};
    end
  end

  assign desc_valid = desc_count != 2'd0;
  assign desc       = desc_mem[desc_rd];

  // ==========================================================================
  // Status
  // ==========================================================================

  assign halted = halted_q;
  assign busy   = (skid_count != 2'd0) | (expect_q != EXPECT_HEADER) | (desc_count != 2'd0);

endmodule
