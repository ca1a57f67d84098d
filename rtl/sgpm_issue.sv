// ----------------------------------------------------------------------------
// sgpm_issue.sv : prediction read issue, result credits, set release
// ----------------------------------------------------------------------------

module sgpm_issue
  import sgpm_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       scan_en,

  input  logic       job_valid,
  output logic       job_ready,
  input  cu_desc_t   job_desc,
  input  logic       job_set,

  input  logic       org_avail,
  output logic       org_pop,

  input  logic       credit_avail,
  output logic       credit_take,

  output logic       pr_en,
  output logic       pr_set,
  output logic [1:0] pr_slot_a,
  output logic [1:0] pr_slot_b,
  output logic [5:0] pr_addr,

  output logic       iss_valid,
  output logic [5:0] iss_split,
  output logic [1:0] iss_size,
  output logic [5:0] iss_word,
  output logic [2:0] iss_cand,
  output logic       iss_last_word,
  output logic       iss_last_cu,

  output logic       rh_push,
  output logic [1:0] rh_size,
  output logic [2:0] rh_x8,
  output logic [2:0] rh_y8,
  output logic [3:0] rh_ncand,
  output logic       rh_field_err,

  output logic [1:0] set_free,
  output logic       busy
);

  // ==========================================================================
  // Job slots
  // ==========================================================================

  // Slot 0 is the running CU, slot 1 the one waiting behind it.
  logic     head_valid;
  logic     next_valid;
  cu_desc_t next_desc;
  // Angle modes and availability are not needed for the reads
  /* verilator lint_off UNUSEDSIGNAL */
  cu_desc_t head_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic     head_set;
  logic     next_set;
  logic     head_new;
  logic     head_load;
  logic     next_load;
  logic     head_clk;
  logic     next_clk;

  logic     job_push;
  logic     job_pop;
  logic     fire;

  assign job_ready = !next_valid;
  assign job_push  = job_valid && job_ready;
  assign head_load = job_pop || (job_push && !head_valid);
  assign next_load = job_push && head_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      head_new   <= 1'b0;
    end else begin
      head_new <= 1'b0;
      if (job_pop) begin
        head_valid <= next_valid || job_push;
        next_valid <= 1'b0;
        head_new   <= !next_valid && job_push;
      end else if (job_push && !head_valid) begin
        head_valid <= 1'b1;
        head_new   <= 1'b1;
      end else if (job_push) begin
        next_valid <= 1'b1;
      end
    end
  end

  sgpm_clock_gate u_head_gate (
    .clk_in  (clk),
    .enable  (head_load),
    .test_en (scan_en),
    .clk_out (head_clk)
  );

  sgpm_clock_gate u_next_gate (
    .clk_in  (clk),
    .enable  (next_load),
    .test_en (scan_en),
    .clk_out (next_clk)
  );

  // A push in the cycle of a pop also loads slot 1, which then stays invalid.
  always_ff @(posedge head_clk) begin
    head_desc <= next_valid ? next_desc : job_desc;
    head_set  <= next_valid ? next_set : job_set;
  end

  always_ff @(posedge next_clk) begin
    next_desc <= job_desc;
    next_set  <= job_set;
  end

  // ==========================================================================
  // Candidate and word counters
  // ==========================================================================

  logic [2:0] cand_index;
  logic [5:0] word_index;
  logic [5:0] word_max;
  logic [2:0] cand_max;
  logic       first_read;
  logic       last_word;
  logic       last_cand;
  cand_t      cand_now;

  always_comb begin
    case (head_desc.size)
      2'd0:    word_max = 6'd3;
      2'd1:    word_max = 6'd15;
      default: word_max = 6'd63;
    endcase
  end

  assign cand_max  = 3'(head_desc.ncand - 4'd1);
  assign last_word = word_index == word_max;
  assign last_cand = cand_index == cand_max;
  assign job_pop   = fire && last_word && last_cand;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cand_index <= 3'd0;
      word_index <= 6'd0;
      first_read <= 1'b1;
    end else if (fire) begin
      first_read <= last_word && last_cand;
      if (last_word) begin
        word_index <= 6'd0;
        cand_index <= last_cand ? 3'd0 : cand_index + 3'd1;
      end else begin
        word_index <= word_index + 6'd1;
      end
    end
  end

  // Candidate fields are loaded ahead so that the read port comes from flops
  always_ff @(posedge clk) begin
    if (head_load) begin
      cand_now <= next_valid ? next_desc.cand[0] : job_desc.cand[0];
    end else if (fire && last_word) begin
      cand_now <= head_desc.cand[cand_index + 3'd1];
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic pace_hold;

  // A CU that was handed over in the previous cycle waits one cycle, so that
  // its last write, which passes the channel write register, lands first.
  assign fire = head_valid && !head_new && !pace_hold && org_avail &&
                (credit_avail || !first_read);

  if (LANES == 8) begin : g_half_rate
    always_ff @(posedge clk) begin
      if (core_rst) begin
        pace_hold <= 1'b0;
      end else begin
        pace_hold <= fire;
      end
    end
  end else begin : g_full_rate
    assign pace_hold = 1'b0;
  end

  assign pr_en     = fire;
  assign pr_set    = head_set;
  assign pr_slot_a = cand_now.slot_a;
  assign pr_slot_b = cand_now.slot_b;
  assign pr_addr   = word_index;
  assign org_pop   = fire;

  assign iss_valid     = fire;
  assign iss_split     = cand_now.split;
  assign iss_size      = head_desc.size;
  assign iss_word      = word_index;
  assign iss_cand      = cand_index;
  assign iss_last_word = last_word;
  assign iss_last_cu   = last_word && last_cand;

  // ==========================================================================
  // Result header and credit
  // ==========================================================================

  assign credit_take  = fire && first_read;
  assign rh_push      = fire && first_read;
  assign rh_size      = head_desc.size;
  assign rh_x8        = head_desc.x8;
  assign rh_y8        = head_desc.y8;
  assign rh_ncand     = head_desc.ncand;
  assign rh_field_err = head_desc.field_err;

  // ==========================================================================
  // Set release
  // ==========================================================================

  // The set is free again in the cycle after its last read edge.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      set_free <= 2'b11;
    end else begin
      if (job_pop) begin
        set_free[head_set] <= 1'b1;
      end
      if (job_push) begin
        set_free[job_set] <= 1'b0;
      end
    end
  end

  assign busy = head_valid || next_valid;

endmodule
