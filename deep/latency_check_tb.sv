// ----------------------------------------------------------------------------
// latency_check_tb.sv : unit testbench of the 3.0 latency check
// ----------------------------------------------------------------------------

module latency_check_tb;
  import sgpm_pkg::*;

  localparam int MIN_GAP         = 4;
  localparam int MAX_OPEN        = 6;
  localparam int MAX_FAILS       = 5;
  localparam int MIN_COSTS       = 500;
  localparam int MIN_BELOW       = 50;
  localparam int MIN_BUSY_RESETS = 5;
  localparam int MIN_LATENCIES   = 12;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic       clk;
  logic       core_rst      = 1'b1;
  logic       scan_en       = 1'b0;
  logic       iss_valid     = 1'b0;
  logic       iss_last_word = 1'b0;
  logic       cost_valid    = 1'b0;
  logic [7:0] latency_max;

  sgpm_latency_check dut (.*);

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] rand_state;

  function automatic logic [31:0] rand32();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Open candidates and model
  // ==========================================================================

  // Each open candidate is kept with the cycle of its last read and the
  // cycle its cost is due. Costs leave in order, one a cycle. The last read
  // is the B read of the last word, one cycle after that word's issue, and
  // the bound of 22 counts from it.
  int read_cycle[$];
  int due_cycle[$];

  bit model_known   = 1'b0;
  int model_max     = 0;
  bit stage_valid   = 1'b0;
  int stage_latency = 0;
  int reset_cycle   = 0;

  // ==========================================================================
  // Run state and counts
  // ==========================================================================

  int seed;
  int cycles;
  int cycle            = 0;
  int fails            = 0;
  int costs            = 0;
  int below            = 0;
  int resets           = 0;
  int resets_busy      = 0;
  int reset_left       = 3;
  int last_read        = -MIN_GAP;
  int phase_left       = 0;
  int read_percent     = 0;
  int latency_mode     = 0;
  bit seen [LATENCY_BOUND + 1];
  int latencies        = 0;
  int latency_low      = LATENCY_BOUND;
  int latency_high     = 0;

  function automatic int draw_latency();
    case (latency_mode)
      0:       return pick(1, LATENCY_BOUND);
      1:       return pick(1, 5);
      2:       return pick(LATENCY_BOUND - 3, LATENCY_BOUND);
      default: return chance(50) ? pick(1, 3) : pick(LATENCY_BOUND - 6, LATENCY_BOUND);
    endcase
  endfunction

  // ==========================================================================
  // Check of the maximum
  // ==========================================================================

  // Inputs change and latency_max is sampled at the falling edge, so every
  // check sees the state after the rising edge just past.
  task automatic check();
    if (!model_known) return;
    if (latency_max !== 8'(model_max)) begin
      fails++;
      $display("LATENCY UNIT MISMATCH cycle %0d: latency_max %0d, model %0d (largest since the core reset at cycle %0d)",
               cycle, latency_max, model_max, reset_cycle);
    end
  endtask

  // ==========================================================================
  // Stimulus for the next rising edge
  // ==========================================================================

  task automatic drive();
    bit cost;
    bit read;
    int latency;
    int due;

    if (reset_left == 0 && pick(0, 499) == 0) begin
      reset_left = pick(1, 4);
      resets++;
      if (read_cycle.size() != 0 || stage_valid) resets_busy++;
    end

    // Core reset, with noise on the other inputs, which it must override
    if (reset_left > 0) begin
      reset_left--;
      core_rst      = 1'b1;
      iss_valid     = 1'(rand32());
      iss_last_word = 1'(rand32());
      cost_valid    = 1'(rand32());
      read_cycle.delete();
      due_cycle.delete();
      last_read     = cycle - MIN_GAP;
      model_known   = 1'b1;
      model_max     = 0;
      stage_valid   = 1'b0;
      reset_cycle   = cycle;
      return;
    end
    core_rst = 1'b0;

    // Traffic phases, from back-to-back candidates to a trickle
    if (phase_left == 0) begin
      phase_left   = pick(50, 400);
      read_percent = chance(40) ? 100 : chance(50) ? 30 : 4;
      latency_mode = pick(0, 3);
    end
    phase_left--;

    // The maximum takes a measurement two rising edges after its cost
    if (stage_valid) begin
      if (stage_latency < model_max) below++;
      if (stage_latency > model_max) model_max = stage_latency;
    end

    cost = read_cycle.size() != 0 && due_cycle[0] <= cycle;
    if (cost && due_cycle[0] != cycle) $fatal(1, "testbench: cost due at cycle %0d missed", due_cycle[0]);
    stage_valid = cost;
    if (cost) begin
      latency = cycle - read_cycle.pop_front();
      void'(due_cycle.pop_front());
      stage_latency = latency;
      costs++;
      if (!seen[latency]) latencies++;
      seen[latency] = 1'b1;
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
    end

    // A candidate ends at least four cycles after the last and leaves at most
    // six open. Its cost comes after the cost of the one before.
    read = cycle - last_read >= MIN_GAP && read_cycle.size() + int'(cost) < MAX_OPEN && chance(read_percent);
    if (read) begin
      due = cycle + 1 + draw_latency();
      if (due_cycle.size() != 0 && due <= due_cycle[$]) due = due_cycle[$] + 1;
      if (due > cycle + 1 + LATENCY_BOUND) $fatal(1, "testbench: cost of cycle %0d due beyond the bound", cycle);
      read_cycle.push_back(cycle + 1);
      due_cycle.push_back(due);
      last_read     = cycle;
      iss_valid     = 1'b1;
      iss_last_word = 1'b1;
    end else begin
      case (pick(0, 7))
        0, 1, 2: {iss_valid, iss_last_word} = 2'b10;
        3:       {iss_valid, iss_last_word} = 2'b01;
        default: {iss_valid, iss_last_word} = 2'b00;
      endcase
    end
    cost_valid = cost;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    rand_state = 32'(seed) * 32'h9e37_79b9 ^ 32'h2545_f491;
    if (rand_state == '0) rand_state = 32'h1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check();
      if (fails >= MAX_FAILS) break;
      drive();
    end
    if (fails < MAX_FAILS) begin
      @(negedge clk);
      check();
    end

    if (fails != 0) begin
      $display("LATENCY UNIT FAIL seed %0d: %0d mismatches of latency_max by cycle %0d", seed, fails, cycle);
      $fatal(1, "latency_max differs from the model");
    end
    if (costs < MIN_COSTS || below < MIN_BELOW || resets_busy < MIN_BUSY_RESETS || latencies < MIN_LATENCIES) begin
      $display("LATENCY UNIT FAIL seed %0d: too little traffic, %0d costs, %0d below the maximum, %0d busy core resets, %0d latencies",
               seed, costs, below, resets_busy, latencies);
      $fatal(1, "the run is too short to judge latency_max");
    end
    $display("LATENCY UNIT PASS seed %0d: %0d cycles, %0d costs of %0d distinct latencies from %0d to %0d, %0d below the maximum, %0d core resets (%0d with candidates open)",
             seed, cycles, costs, latencies, latency_low, latency_high, below, resets, resets_busy);
    $finish;
  end

endmodule
