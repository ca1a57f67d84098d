// ----------------------------------------------------------------------------
// sgpm_pbuf_group.sv : one prediction set with its channel logic
// ----------------------------------------------------------------------------

module sgpm_pbuf_group
  import sgpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  input  logic                 wr_en,
  input  logic [1:0]           wr_slot,
  input  logic [5:0]           wr_addr,
  input  logic [WORD_BITS-1:0] wr_data,

  input  logic                 rd_en,
  input  logic [1:0]           rd_slot_a,
  input  logic [1:0]           rd_slot_b,
  input  logic [5:0]           rd_addr,

  output logic                 op_valid,
  output logic [WORD_BITS-1:0] op_a,
  output logic [WORD_BITS-1:0] op_b
);

  // ==========================================================================
  // Write register
  // ==========================================================================

  logic                 write_valid;
  logic [1:0]           write_slot;
  logic [5:0]           write_addr;
  logic [WORD_BITS-1:0] write_data;
  logic                 write_clk;

  sgpm_clock_gate u_write_gate (
    .clk_in  (clk),
    .enable  (wr_en),
    .test_en (scan_en),
    .clk_out (write_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_en;
    end
  end

  always_ff @(posedge write_clk) begin
    write_slot <= wr_slot;
    write_addr <= wr_addr;
    write_data <= wr_data;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Equal operand slots enable a single macro, which then feeds both muxes.
  logic [3:0]                 macro_ce;
  logic [3:0]                 macro_we;
  logic [3:0][5:0]            macro_addr;
  logic [3:0][WORD_BITS-1:0]  macro_rdata;
  logic [3:0]                 read_hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_hit[m]   = rd_en && (rd_slot_a == 2'(m) || rd_slot_b == 2'(m));
      macro_we[m]   = write_valid && write_slot == 2'(m);
      macro_ce[m]   = macro_we[m] || read_hit[m];
      macro_addr[m] = macro_we[m] ? write_addr : rd_addr;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sgpm_ram_64x256 u_ram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (write_data),
      .rdata (macro_rdata[m])
    );
  end

  // ==========================================================================
  // Bank mux and group read register
  // ==========================================================================

  logic                 read_valid;
  logic [1:0]           read_slot_a;
  logic [1:0]           read_slot_b;
  logic                 group_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      op_valid   <= 1'b0;
    end else begin
      read_valid <= rd_en;
      op_valid   <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_a <= rd_slot_a;
    read_slot_b <= rd_slot_b;
  end

  sgpm_clock_gate u_group_gate (
    .clk_in  (clk),
    .enable  (read_valid),
    .test_en (scan_en),
    .clk_out (group_clk)
  );

  always_ff @(posedge group_clk) begin
    op_a <= macro_rdata[read_slot_a];
    op_b <= macro_rdata[read_slot_b];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Writes go to the set that is not being read, so a macro never sees both.
  a_port_conflict : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    (read_hit & macro_we) == 4'b0
  ) else $error("sgpm_pbuf_group: read and write on the same macro");

endmodule
