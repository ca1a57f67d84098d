// ----------------------------------------------------------------------------
// sgpm_regs.sv : AHB-Lite register block on hclk
// ----------------------------------------------------------------------------

module sgpm_regs #(
  parameter int LANES = 16
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Crossing to the core
  output logic        ctrl_enable,
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic [31:0] snap_count,
  input  logic [7:0]  snap_latency,
  input  logic [4:0]  snap_error,
  input  logic [3:0]  status_level
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] WORD_ID       = 10'h000;
  localparam logic [9:0] WORD_CTRL     = 10'h001;
  localparam logic [9:0] WORD_STATUS   = 10'h002;
  localparam logic [9:0] WORD_ERROR    = 10'h003;
  localparam logic [9:0] WORD_CU_COUNT = 10'h004;
  localparam logic [9:0] WORD_LATENCY  = 10'h005;
  localparam logic [9:0] WORD_CONFIG   = 10'h006;

  localparam logic [31:0] ID_VALUE = 32'h5347_504D;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       start;
  logic       data_write;
  logic       data_read;
  logic [9:0] data_word;
  logic       data_lane0;

  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_read  <= 1'b0;
    end else if (ahb_hready) begin
      data_write <= start & ahb_hwrite;
      data_read  <= start & !ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      data_word  <= ahb_haddr[11:2];
      data_lane0 <= ahb_haddr[1:0] == 2'd0;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ==========================================================================
  // Snapshot handshake
  // ==========================================================================

  logic ack_sync;
  logic snap_take;

  sgpm_sync u_sync_ack (
    .clk (hclk),
    .d   (snap_ack),
    .q   (ack_sync)
  );

  // The snapshot is sampled only while req and the synchronised ack are both
  // high, when the core side holds it still. After a fabric reset req stays
  // low for eight cycles, so that an ack raised for a request made before
  // the reset has come and gone before the first new request.
  logic [2:0] guard;
  logic       guard_done;

  assign guard_done = guard == 3'd7;
  assign snap_take  = snap_req & ack_sync;

  logic [31:0] cu_count;
  logic [7:0]  latency;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      guard    <= 3'd0;
      snap_req <= 1'b0;
      cu_count <= 32'd0;
      latency  <= 8'd0;
    end else begin
      guard    <= guard + {2'd0, !guard_done};
      snap_req <= guard_done & !ack_sync;
      if (snap_take) begin
        cu_count <= snap_count;
        latency  <= snap_latency;
      end
    end
  end

  // ==========================================================================
  // Level status
  // ==========================================================================

  logic [3:0] status;

  for (genvar i = 0; i < 4; i++) begin : g_status
    sgpm_sync u_sync_status (
      .clk (hclk),
      .d   (status_level[i]),
      .q   (status[i])
    );
  end

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  logic       write_ctrl;
  logic       write_error;
  logic [4:0] error;
  logic [4:0] error_event;
  logic [4:0] error_clear;

  // Every writable bit sits in byte lane 0. A byte, halfword or word access
  // names lane 0 only at offset 0, whatever its size.
  assign write_ctrl  = data_write & (data_word == WORD_CTRL) & data_lane0;
  assign write_error = data_write & (data_word == WORD_ERROR) & data_lane0;
  assign error_event = snap_take ? snap_error : 5'd0;
  assign error_clear = write_error ? ahb_hwdata[4:0] : 5'd0;

  // An event in the cycle of a clearing write wins
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      error       <= 5'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
      end
      error <= (error & ~error_clear) | error_event;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_read) begin
      case (data_word)
        WORD_ID:       ahb_hrdata = ID_VALUE;
        WORD_CTRL:     ahb_hrdata = {31'd0, ctrl_enable};
        WORD_STATUS:   ahb_hrdata = {28'd0, status};
        WORD_ERROR:    ahb_hrdata = {27'd0, error};
        WORD_CU_COUNT: ahb_hrdata = cu_count;
        WORD_LATENCY:  ahb_hrdata = {24'd0, latency};
        WORD_CONFIG:   ahb_hrdata = {27'd0, 5'(LANES)};
        default:       ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
