// ----------------------------------------------------------------------------
// sgpm_sync_delay.sv : late resolution of synchroniser first stages
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sgpm_sync_delay (
  input logic clk,
  input logic d,
  input logic meta,
  input logic hold
);

  int          seed;
  int          percent;
  bit          trace;
  logic [31:0] rand_state;

  int unsigned changes = 0;
  int unsigned delays  = 0;

  bit   delayed    = 1'b0;
  bit   check_live = 1'b0;
  logic meta_expected;
  logic hold_expected;
  logic meta_before;
  logic hold_before;
  real  edge_ns;

  function automatic logic [31:0] rand32();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  // Each instance draws from its own stream, seeded from its path name
  initial begin
    string       path;
    logic [31:0] hash;
    if (!$value$plusargs("sync_delay_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("sync_delay_percent=%d", percent)) percent = 50;
    trace = $test$plusargs("sync_delay_trace");
    path = $sformatf("%m");
    hash = 32'h811C_9DC5;
    foreach (path[i]) hash = (hash ^ 32'(path[i])) * 32'h0100_0193;
    rand_state = hash ^ (seed * 32'h9E37_79B9 + 1);
    if (rand_state == 0) rand_state = 32'h1;
  end

  // ==========================================================================
  // Injection
  // ==========================================================================

  // The force keeps the old value through the edge and is released at the
  // falling edge. A released variable keeps the forced value until its next
  // assignment, which is the first stage's own at the next rising edge.
  always @(posedge clk) begin
    bit change;
    bit delay;
    change = !$isunknown({d, meta}) && d != meta;
    delay  = change && !delayed && percent > 0 && (rand32() % 100) < percent;
    if (change && !delay) changes++;

    edge_ns       = $realtime;
    meta_before   = meta;
    hold_before   = hold;
    meta_expected = delay ? meta : d;
    hold_expected = meta;
    check_live    = !$isunknown({d, meta});

    if (delay) begin
      delays++;
      if (meta) force sgpm_sync.meta = 1'b1;
      else      force sgpm_sync.meta = 1'b0;
    end
    delayed = delay;
  end

  // ==========================================================================
  // Check of every edge
  // ==========================================================================

  // A delay holds the first stage at its old value and the second stage then
  // takes that value at the next edge, so a change reaches q exactly one
  // cycle late and never two.
  always @(negedge clk) begin
    if (delayed) release sgpm_sync.meta;
    if (check_live && (meta !== meta_expected || hold !== hold_expected)) begin
      $display("BENCH FAIL sync delay: %m first stage %b second %b after the edge, expected %b %b",
               meta, hold, meta_expected, hold_expected);
      $error("synchroniser delay model");
    end
    if (trace && check_live && (delayed || meta != meta_before || hold != hold_before))
      $display("sync delay trace %0.3f ns %m: d %b, stages %b%b before the edge, %b%b after%s",
               edge_ns, d, meta_before, hold_before, meta, hold, delayed ? " (delayed)" : "");
  end

  // ==========================================================================
  // Counts
  // ==========================================================================

  final begin
    $display("sync delay: %m %0d of %0d changes delayed", delays, changes);
    if (percent > 0 && delays == 0) begin
      $display("BENCH FAIL sync delay: no delay injected at %m (%0d changes)", changes);
      $error("no synchroniser delay injected");
    end
  end

endmodule

bind sgpm_sync sgpm_sync_delay u_delay (
  .clk  (clk),
  .d    (d),
  .meta (meta),
  .hold (hold)
);
