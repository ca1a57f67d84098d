// ----------------------------------------------------------------------------
// sgpm_latency_check.sv : read-to-cost latency bound and maximum
// ----------------------------------------------------------------------------

module sgpm_latency_check
  import sgpm_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst,

  input  logic       iss_valid,
  input  logic       iss_last_word,
  input  logic       cost_valid,

  output logic [7:0] latency_max
);

  // Candidates end at least four cycles apart, so at most six are open.
  localparam int DEPTH    = 8;
  localparam int PTR_BITS = $clog2(DEPTH);

  // ==========================================================================
  // Time stamps
  // ==========================================================================

  logic [7:0]            now;
  logic [DEPTH-1:0][7:0] stamp;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS:0]     count;
  logic                  last_read;
  logic                  pending;
  logic [7:0]            age;
  logic                  measured_valid;
  logic [7:0]            measured;

  assign last_read = iss_valid && iss_last_word;
  assign pending   = count != '0;
  assign age       = now - stamp[read_ptr];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      now            <= 8'd0;
      write_ptr      <= '0;
      read_ptr       <= '0;
      count          <= '0;
      latency_max    <= 8'd0;
      measured_valid <= 1'b0;
    end else begin
      now <= now + 8'd1;
      if (last_read) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (cost_valid && pending) begin
        read_ptr <= read_ptr + 1'b1;
      end
      measured_valid <= cost_valid && pending;
      if (measured_valid && measured > latency_max) begin
        latency_max <= measured;
      end
      count <= count + (PTR_BITS+1)'(last_read) - (PTR_BITS+1)'(cost_valid && pending);
    end
  end

  always_ff @(posedge clk) begin
    if (last_read) begin
      stamp[write_ptr] <= now;
    end
    measured <= age;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A missing cost fails here too, once the open stamp ages past the bound.
  a_bound : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    pending |-> age <= 8'(LATENCY_BOUND)
  ) else $error("sgpm_latency_check: cost %0d cycles after the last read, bound %0d",
                $sampled(age), LATENCY_BOUND);

  a_orphan : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    cost_valid |-> pending
  ) else $error("sgpm_latency_check: cost without a last read");

  a_room : assert property (
    @(posedge clk) disable iff (core_rst !== 1'b0)
    last_read |-> count < (PTR_BITS+1)'(DEPTH)
  ) else $error("sgpm_latency_check: too many candidates open");

endmodule
