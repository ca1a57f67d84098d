// ----------------------------------------------------------------------------
// sgpm_nbr_store.sv : neighbour beat buffer in two register files
// ----------------------------------------------------------------------------

module sgpm_nbr_store (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        nbr_valid,
  output logic        nbr_ready,
  input  logic [79:0] nbr_data,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [79:0] beat_data
);

  localparam int DEPTH      = 128;
  localparam int OUT_DEPTH  = 3;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        ready_q;
  logic        in_valid;
  logic [79:0] in_data;
  logic        accept;

  assign nbr_ready = ready_q & !core_rst;
  assign accept    = nbr_valid & nbr_ready;

  // Loads whenever ready, so that the late nbr_valid drives no enable.
  // in_valid marks a real beat.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_data <= nbr_data;
    end
  end

  // ==========================================================================
  // Occupancy and pointers
  // ==========================================================================

  // held counts beats taken at the port and not yet read from the register
  // files, including the one in the input register.
  logic [7:0] held;
  logic [7:0] held_base;
  logic [7:0] held_next;
  logic       ready_next;
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic       read_issue;
  logic       read_pending;
  logic [1:0] out_count;
  logic       stored_any;

  assign stored_any = write_ptr != read_ptr;
  assign read_issue = stored_any & ({1'b0, out_count} + {2'b00, read_pending} < 3'(OUT_DEPTH));

  // The count and the ready are prepared for both values of nbr_valid, which
  // arrives late and only selects between them.
  assign held_base  = held - {7'd0, read_issue};
  assign held_next  = accept ? held_base + 8'd1 : held_base;
  assign ready_next = accept ? (held_base < 8'(DEPTH - 1)) : (held_base < 8'(DEPTH));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q      <= 1'b0;
      in_valid     <= 1'b0;
      held         <= 8'd0;
      write_ptr    <= 8'd0;
      read_ptr     <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      in_valid     <= accept;
      held         <= held_next;
      read_pending <= read_issue;
      if (in_valid) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Register files
  // ==========================================================================

  // A location is read no earlier than the cycle after its write, so the
  // read-during-write behaviour of the macro never matters.
  localparam logic [63:0] LOW_MASK = {24'd0, {40{1'b1}}};

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] rf_low_rdata;
  logic [63:0] rf_high_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  sgpm_rf_128x64 u_rf_low (
    .clk   (clk),
    .wen   (in_valid),
    .waddr (write_ptr[6:0]),
    .wdata ({24'd0, in_data[39:0]}),
    .wmask (LOW_MASK),
    .ren   (read_issue),
    .raddr (read_ptr[6:0]),
    .rdata (rf_low_rdata)
  );

  sgpm_rf_128x64 u_rf_high (
    .clk   (clk),
    .wen   (in_valid),
    .waddr (write_ptr[6:0]),
    .wdata ({24'd0, in_data[79:40]}),
    .wmask (LOW_MASK),
    .ren   (read_issue),
    .raddr (read_ptr[6:0]),
    .rdata (rf_high_rdata)
  );

  // ==========================================================================
  // Output prefetch queue
  // ==========================================================================

  // Shifting queue, head in entry 0, so beat_data comes from a flop. Reads
  // are issued from registered state only and three entries cover the
  // one-cycle macro latency at one beat per cycle.
  logic [79:0] out_data [OUT_DEPTH];
  logic [79:0] rf_beat;
  logic        out_pop;
  logic [1:0]  fill_slot;

  assign rf_beat   = {rf_high_rdata[39:0], rf_low_rdata[39:0]};
  assign out_pop   = beat_valid & beat_ready;
  assign fill_slot = out_count - {1'b0, out_pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (read_pending && fill_slot == 2'(i)) begin
        out_data[i] <= rf_beat;
      end else if (out_pop && i < OUT_DEPTH - 1) begin
        out_data[i] <= out_data[(i + 1) % OUT_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_count <= 2'd0;
    end else begin
      out_count <= out_count + {1'b0, read_pending} - {1'b0, out_pop};
    end
  end

  assign beat_valid = out_count != 2'd0;
  assign beat_data  = out_data[0];

endmodule
