// ----------------------------------------------------------------------------
// macro_read_tb.sv : own 256x256 RAM model against the kit's
// ----------------------------------------------------------------------------

module macro_read_tb;

  localparam int WORDS             = 256;
  localparam int MAX_SHOWN         = 8;
  localparam int MIN_KIND          = 200;
  localparam int MIN_CORRUPT       = 2;
  localparam int CORRUPT_HOLD      = 24;
  localparam int UNKNOWN_PER_MILLE = 3;

  typedef enum int {READ, WRITE, IDLE, UNKNOWN} kind_t;

  // ==========================================================================
  // Models under comparison
  // ==========================================================================

  logic         clk;
  logic         ce_in   = 1'b0;
  logic         we_in   = 1'b0;
  logic [7:0]   addr_in = '0;
  logic [255:0] wd_in   = '0;
  logic [255:0] kit_rd_out;
  logic [255:0] own_rd_out;

  kit_fakeram7_256x256 u_kit (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (kit_rd_out)
  );

  fakeram7_256x256 u_own (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (own_rd_out)
  );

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

  function automatic logic [255:0] rand256();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) word[part*32 +: 32] = rand32();
    return word;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Run state and counts
  // ==========================================================================

  int         seed;
  int         cycles;
  int         cycle            = 0;
  kind_t      last_kind        = IDLE;
  kind_t      kind_before      = IDLE;
  int         kind_count [4]   = '{0, 0, 0, 0};
  int         kind_fails [4]   = '{0, 0, 0, 0};
  int         after_idle       = 0;
  int         after_idle_fails = 0;
  int         fails            = 0;
  int         reference_fails  = 0;
  int         known_reads      = 0;
  int         corruptions      = 0;
  int         refills          = 0;
  int         hold_left        = 0;
  int         phase_left       = 0;
  int         read_percent     = 50;
  int         write_percent    = 25;
  logic [7:0] recent [4]       = '{8'd0, 8'd1, 8'd2, 8'd3};

  // ==========================================================================
  // Stored words as the testbench knows them
  // ==========================================================================

  // Both memories are loaded with the same words through the hierarchy, and
  // every write afterwards only sets bits of the stored word. The kit's model
  // ORs a write into the word and the own model replaces it, which then
  // gives the same word in both. The simulator warns that the own model's
  // mem has a second writer, which is this load at a falling edge.
  logic [255:0] stored [WORDS];
  logic [255:0] expected = 'x;

  task automatic refill();
    logic [255:0] word;
    for (int address = 0; address < WORDS; address++) begin
      word = chance(20) ? '0 : rand256() & rand256();
      stored[address]    = word;
      u_kit.mem[address] = word;
      u_own.mem[address] = word;
    end
    refills++;
  endtask

  // ==========================================================================
  // Check of the edge just past
  // ==========================================================================

  // Inputs change and rd_out is sampled at the falling edge, so each check
  // sees the outputs of the rising edge that the last drive() set up.
  task automatic check();
    bit read_after_idle;
    read_after_idle = last_kind == READ && kind_before == IDLE;
    kind_count[last_kind]++;
    if (read_after_idle) after_idle++;
    if (last_kind == READ && !$isunknown(kit_rd_out)) known_reads++;

    if (kit_rd_out !== expected) begin
      reference_fails++;
      if (reference_fails <= MAX_SHOWN)
        $display("MACRO READ REFERENCE cycle %0d %s: kit %h, expected %h", cycle, last_kind.name(), kit_rd_out,
                 expected);
    end

    if (kit_rd_out !== own_rd_out) begin
      fails++;
      kind_fails[last_kind]++;
      if (read_after_idle) after_idle_fails++;
      if (fails <= MAX_SHOWN)
        $display("MACRO READ MISMATCH cycle %0d %s%s: kit %h, own %h", cycle, last_kind.name(),
                 read_after_idle ? " after idle" : "", kit_rd_out, own_rd_out);
    end
  endtask

  // ==========================================================================
  // Stimulus for the next rising edge
  // ==========================================================================

  // Half of the accesses go to a recently used address, so that reads of a
  // word just written and writes of a word just read are frequent.
  function automatic logic [7:0] draw_address();
    logic [7:0] address;
    address = chance(50) ? recent[pick(0, 3)] : 8'(rand32());
    recent[pick(0, 3)] = address;
    return address;
  endfunction

  task automatic drive();
    kind_t kind;
    int    draw;

    if (phase_left == 0) begin
      phase_left    = pick(20, 300);
      read_percent  = pick(10, 80);
      write_percent = pick(0, 90 - read_percent);
    end
    phase_left--;

    if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0) refill();
    end

    draw    = pick(0, 99);
    kind    = draw < read_percent ? READ : draw < read_percent + write_percent ? WRITE : IDLE;
    addr_in = draw_address();
    wd_in   = rand256();

    // Writes wait for the refill after a corruption, because an OR into an
    // unknown word keeps the written ones where a replacing write does not.
    if (kind == WRITE && hold_left > 0) kind = READ;
    if (hold_left == 0 && pick(0, 999) < UNKNOWN_PER_MILLE) kind = UNKNOWN;

    case (kind)
      READ: begin
        {ce_in, we_in} = 2'b10;
        expected = stored[addr_in];
      end
      WRITE: begin
        {ce_in, we_in} = 2'b11;
        wd_in    = chance(10) ? stored[addr_in] : stored[addr_in] | (rand256() & rand256() & rand256());
        expected = stored[addr_in];
        stored[addr_in] = wd_in;
      end
      IDLE: begin
        ce_in    = 1'b0;
        we_in    = chance(50);
        expected = 'x;
      end
      UNKNOWN: begin
        expected = 'x;
        case (pick(0, 3))
          0: {ce_in, we_in} = 2'bx0;
          1: {ce_in, we_in} = 2'b1x;
          2: begin
            {ce_in, we_in} = 2'b10;
            addr_in[pick(0, 7)] = 1'bx;
          end
          default: begin
            {ce_in, we_in} = 2'b11;
            addr_in[pick(0, 7)] = 1'bz;
          end
        endcase

        // A known ce_in high with an unknown control makes every word unknown
        // after the edge, but a known address still reads its old word.
        if (ce_in === 1'b1) begin
          if (!$isunknown(addr_in)) expected = stored[addr_in];
          for (int address = 0; address < WORDS; address++) stored[address] = 'x;
          corruptions++;
          hold_left = CORRUPT_HOLD;
        end
      end
    endcase

    kind_before = last_kind;
    last_kind   = kind;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    rand_state = 32'(seed) * 32'h9e37_79b9 ^ 32'h2545_f491;
    if (rand_state == '0) rand_state = 32'h1;

    refill();
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check();
      drive();
    end

    $display("MACRO READ COUNTS seed %0d: %0d read (%0d after idle), %0d write, %0d idle, %0d unknown control; %0d corruptions, %0d refills, %0d known reads",
             seed, kind_count[READ], after_idle, kind_count[WRITE], kind_count[IDLE], kind_count[UNKNOWN],
             corruptions, refills, known_reads);
    if (fails != 0 || reference_fails != 0) begin
      $display("MACRO READ FAIL seed %0d: %0d mismatches (%0d read, %0d of them after idle, %0d write, %0d idle, %0d unknown control), %0d against the reference",
               seed, fails, kind_fails[READ], after_idle_fails, kind_fails[WRITE], kind_fails[IDLE],
               kind_fails[UNKNOWN], reference_fails);
      $fatal(1, "rd_out of the own model differs from the kit's");
    end
    if (kind_count[READ] < MIN_KIND || kind_count[WRITE] < MIN_KIND || kind_count[IDLE] < MIN_KIND
        || after_idle < MIN_KIND || known_reads < MIN_KIND || corruptions < MIN_CORRUPT) begin
      $display("MACRO READ FAIL seed %0d: too little traffic for a verdict", seed);
      $fatal(1, "the run is too short to judge rd_out");
    end
    $display("MACRO READ PASS seed %0d: %0d cycles, 0 mismatches", seed, cycles);
    $finish;
  end

endmodule
