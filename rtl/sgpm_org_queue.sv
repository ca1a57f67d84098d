// ----------------------------------------------------------------------------
// sgpm_org_queue.sv : original sample queue and alignment pipeline
// ----------------------------------------------------------------------------

module sgpm_org_queue
  import sgpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  input  logic                 org_valid,
  output logic                 org_ready,
  input  logic [WORD_BITS-1:0] org_data,

  input  logic                 org_pop,
  output logic                 org_avail,
  output logic [WORD_BITS-1:0] org_word
);

  localparam int DEPTH = 4;
  localparam int DELAY = 3;

  // ==========================================================================
  // Edge register
  // ==========================================================================

  logic                 ready_reg;
  logic                 edge_valid;
  logic [WORD_BITS-1:0] edge_data;
  logic                 accept;
  logic                 edge_clk;

  assign org_ready = ready_reg && !core_rst;
  assign accept    = org_valid && org_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= accept;
    end
  end

  sgpm_clock_gate u_edge_gate (
    .clk_in  (clk),
    .enable  (accept),
    .test_en (scan_en),
    .clk_out (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_data <= org_data;
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [DEPTH-1:0][WORD_BITS-1:0] store;
  logic [1:0]                      write_ptr;
  logic [1:0]                      read_ptr;
  logic [2:0]                      count;
  logic [2:0]                      count_next;

  assign count_next = count + 3'(edge_valid) - 3'(org_pop);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
      org_avail <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      if (edge_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (org_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count     <= count_next;
      org_avail <= count_next != 3'd0;
      // Room is kept for the beat in the edge register and one more accept.
      ready_reg <= count_next + 3'(accept) < 3'(DEPTH);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WORD_BITS-1:0] data;
    logic                 entry_clk;

    sgpm_clock_gate u_entry_gate (
      .clk_in  (clk),
      .enable  (edge_valid && write_ptr == 2'(e)),
      .test_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= edge_data;
    end

    assign store[e] = data;
  end

  // ==========================================================================
  // Alignment pipeline
  // ==========================================================================

  logic [DELAY-2:0] stage_valid;
  logic [DELAY-1:0] stage_load;

  assign stage_load = {stage_valid, org_pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load[DELAY-2:0];
    end
  end

  for (genvar k = 0; k < DELAY; k++) begin : g_stage
    logic [WORD_BITS-1:0] data;
    logic                 stage_clk;

    sgpm_clock_gate u_stage_gate (
      .clk_in  (clk),
      .enable  (stage_load[k]),
      .test_en (scan_en),
      .clk_out (stage_clk)
    );

    if (k == 0) begin : g_head
      always_ff @(posedge stage_clk) begin
        data <= store[read_ptr];
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk) begin
        data <= g_stage[k-1].data;
      end
    end
  end

  assign org_word = g_stage[DELAY-1].data;

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_pop_empty : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    org_pop |-> org_avail
  ) else $error("sgpm_org_queue: pop without an original beat");

  a_overflow : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    count <= 3'(DEPTH)
  ) else $error("sgpm_org_queue: FIFO overflow");

endmodule
