// ----------------------------------------------------------------------------
// sgpm_status_xfer.sv : core side of the status crossing
// ----------------------------------------------------------------------------

module sgpm_status_xfer (
  input  logic        clk,
  input  logic        core_rst,

  // Core status
  input  logic [4:0]  err_event,
  input  logic        halted,
  input  logic        busy,
  input  logic        res_done,
  input  logic [7:0]  latency_max,
  output logic        enable,

  // Fabric side, hclk flops
  input  logic        ctrl_enable,
  input  logic        snap_req,

  // To the fabric side, clk flops
  output logic        snap_ack,
  output logic [31:0] snap_count,
  output logic [7:0]  snap_latency,
  output logic [4:0]  snap_error,
  output logic [3:0]  status_level
);

  // ==========================================================================
  // ENABLE into clk
  // ==========================================================================

  sgpm_sync u_sync_enable (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable)
  );

  // ==========================================================================
  // Live counters
  // ==========================================================================

  logic [31:0] cu_count;
  logic        count_step;
  logic        low_full;
  logic [4:0]  err_collect;
  logic        req_sync;
  logic        snap_load;

  assign snap_load = req_sync & !snap_ack;

  // The count is split in two 16-bit halves. low_full flags a low half of
  // all ones one cycle ahead, so the upper half steps in the same cycle as
  // the lower half wraps and no carry runs through 32 bits.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_step  <= 1'b0;
      low_full    <= 1'b0;
      cu_count    <= 32'd0;
      err_collect <= 5'd0;
    end else begin
      count_step     <= res_done;
      low_full       <= count_step ? (cu_count[15:0] == 16'hFFFE) : (cu_count[15:0] == 16'hFFFF);
      cu_count[15:0] <= cu_count[15:0] + {15'd0, count_step};
      cu_count[31:16] <= cu_count[31:16] + {15'd0, count_step & low_full};
      err_collect <= snap_load ? err_event : (err_collect | err_event);
    end
  end

  // ==========================================================================
  // Snapshot handshake
  // ==========================================================================

  // Four-phase handshake: ack follows req after the snapshot is loaded, and
  // the snapshot holds still while ack is high. A core reset leaves these
  // flops alone, because the fabric side may still be sampling the snapshot
  // under an ack it has not yet seen fall. The fabric reset clears req,
  // which brings ack low within a few cycles.
  sgpm_sync u_sync_req (
    .clk (clk),
    .d   (snap_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    snap_ack <= req_sync;
    if (snap_load) begin
      snap_count   <= cu_count;
      snap_latency <= latency_max;
      snap_error   <= err_collect;
    end
  end

  // ==========================================================================
  // Level status
  // ==========================================================================

  // Registered so that no combinational glitch enters the synchronisers
  always_ff @(posedge clk) begin
    status_level <= {halted, core_rst, busy, enable};
  end

endmodule
