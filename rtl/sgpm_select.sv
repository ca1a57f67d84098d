// ----------------------------------------------------------------------------
// sgpm_select.sv : best-two candidate selector and result queue
// ----------------------------------------------------------------------------

module sgpm_select
  import sgpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  input  logic                 cost_valid,
  input  logic [COST_BITS-1:0] cost,
  input  logic [2:0]           cost_cand,
  input  logic                 cost_last_cu,

  input  logic                 rh_push,
  input  logic [1:0]           rh_size,
  input  logic [2:0]           rh_x8,
  input  logic [2:0]           rh_y8,
  input  logic [3:0]           rh_ncand,
  input  logic                 rh_field_err,

  input  logic                 credit_take,
  output logic                 credit_avail,

  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [63:0]          res_data,

  output logic                 res_done,
  output logic                 busy
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [2:0]           index;
    logic [COST_BITS-1:0] satd;
  } rank_t;

  typedef struct packed {
    logic       field_err;
    logic [1:0] size;
    logic [2:0] x8;
    logic [2:0] y8;
  } header_t;

  // ==========================================================================
  // Selector
  // ==========================================================================

  rank_t best;
  rank_t second;
  rank_t incoming;
  logic  second_set;
  logic  cu_first;
  logic  cu_done;

  assign incoming = '{index: cost_cand, satd: cost};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cu_first <= 1'b1;
      cu_done  <= 1'b0;
    end else begin
      cu_done <= cost_valid && cost_last_cu;
      if (cost_valid) begin
        cu_first <= cost_last_cu;
      end
    end
  end

  // Costs arrive in candidate order, so an equal cost ranks behind the
  // candidate already held.
  always_ff @(posedge clk) begin
    if (cost_valid) begin
      if (cu_first) begin
        best       <= incoming;
        second     <= '{index: 3'd0, satd: {COST_BITS{1'b1}}};
        second_set <= 1'b0;
      end else if (cost < best.satd) begin
        best       <= incoming;
        second     <= best;
        second_set <= 1'b1;
      end else if (!second_set || cost < second.satd) begin
        second     <= incoming;
        second_set <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Result queue
  // ==========================================================================

  localparam int PTR_BITS = $clog2(DEPTH);

  header_t [DEPTH-1:0]       header;
  rank_t   [DEPTH-1:0]       ranked_best;
  rank_t   [DEPTH-1:0]       ranked_second;
  logic    [DEPTH-1:0]       complete;
  logic    [PTR_BITS-1:0]    alloc_ptr;
  logic    [PTR_BITS-1:0]    done_ptr;
  logic    [PTR_BITS-1:0]    head_ptr;
  logic    [PTR_BITS:0]      used;
  logic    [PTR_BITS:0]      used_next;
  logic                      out_valid;
  logic                      handshake;
  logic                      out_load;
  logic    [PTR_BITS-1:0]    head_next;
  logic    [63:0]            entry_now;
  logic    [63:0]            entry_after;

  // The handshake leaves out core_rst, which resets every state it feeds.
  assign res_valid = out_valid && !core_rst;
  assign handshake = out_valid && res_ready;
  assign head_next = handshake ? head_ptr + 1'b1 : head_ptr;
  assign out_load  = (!out_valid || handshake) && complete[head_next];
  assign used_next = used + (PTR_BITS+1)'(credit_take) - (PTR_BITS+1)'(handshake);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      alloc_ptr    <= '0;
      done_ptr     <= '0;
      head_ptr     <= '0;
      used         <= '0;
      complete     <= '0;
      out_valid    <= 1'b0;
      credit_avail <= 1'b0;
      res_done     <= 1'b0;
    end else begin
      if (rh_push) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (cu_done) begin
        done_ptr           <= done_ptr + 1'b1;
        complete[done_ptr] <= 1'b1;
      end
      if (handshake) begin
        complete[head_ptr] <= 1'b0;
      end
      head_ptr     <= head_next;
      used         <= used_next;
      out_valid    <= (out_valid && !handshake) || out_load;
      credit_avail <= used_next < (PTR_BITS+1)'(DEPTH);
      res_done     <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rh_push && alloc_ptr == PTR_BITS'(e)) begin
        header[e] <= '{field_err: rh_field_err, size: rh_size, x8: rh_x8, y8: rh_y8};
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    sgpm_clock_gate u_entry_gate (
      .clk_in  (clk),
      .enable  (cu_done && done_ptr == PTR_BITS'(e)),
      .test_en (scan_en),
      .clk_out (entry_clk)
    );

    rank_t entry_best;
    rank_t entry_second;

    always_ff @(posedge entry_clk) begin
      entry_best   <= best;
      entry_second <= second;
    end

    assign ranked_best[e]   = entry_best;
    assign ranked_second[e] = entry_second;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  function automatic logic [63:0] result_word(header_t h, rank_t b, rank_t s);
    return {3'b000, h.field_err, h.size, h.x8, h.y8, s.index, s.satd, b.index, b.satd};
  endfunction

  // Both candidates for the next output word come from flops, so the late
  // res_ready only picks between them.
  assign entry_now   = result_word(header[head_ptr], ranked_best[head_ptr], ranked_second[head_ptr]);
  assign entry_after = result_word(header[head_ptr + 1'b1], ranked_best[head_ptr + 1'b1],
                                   ranked_second[head_ptr + 1'b1]);

  always_ff @(posedge clk) begin
    if (out_load) begin
      res_data <= handshake ? entry_after : entry_now;
    end
  end

  assign busy = used != '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [DEPTH-1:0][3:0] header_ncand;
  logic [3:0]            cost_count;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rh_push && alloc_ptr == PTR_BITS'(e)) begin
        header_ncand[e] <= rh_ncand;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cost_count <= 4'd0;
    end else if (cost_valid) begin
      cost_count <= cost_last_cu ? 4'd0 : cost_count + 4'd1;
    end
  end

  a_credit : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    credit_take |-> credit_avail
  ) else $error("sgpm_select: credit taken without one available");

  a_header : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    rh_push == credit_take
  ) else $error("sgpm_select: result header without its credit");

  a_cost_count : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    cost_valid && cost_last_cu |-> cost_count + 4'd1 == header_ncand[done_ptr]
  ) else $error("sgpm_select: candidate count differs from the header");

  a_cost_order : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    cost_valid |-> {1'b0, cost_cand} == cost_count
  ) else $error("sgpm_select: costs out of candidate order");

endmodule
