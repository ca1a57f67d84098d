// ----------------------------------------------------------------------------
// weight_tb.sv : exhaustive unit testbench of the GPM weights
// ----------------------------------------------------------------------------

module weight_tb;

  localparam int LANES       = 8;
  localparam int SPLITS      = 64;
  localparam int WORDS [3]   = '{4, 16, 64};
  localparam int ROWS        = SPLITS * 2 * (WORDS[0] + WORDS[1] + WORDS[2]);
  localparam int MAX_REPORTS = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  clk;
  logic                  core_rst = 1'b1;
  logic                  scan_en  = 1'b0;
  logic                  in_valid = 1'b0;
  logic [5:0]            in_split = '0;
  logic [1:0]            in_size  = '0;
  logic [5:0]            in_word  = '0;
  logic [LANES-1:0][3:0] weight;

  sgpm_gpm_weight #(
    .LANES (LANES)
  ) dut (.*);

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Expected rows
  // ==========================================================================

  logic [4*LANES-1:0] expected [ROWS + 1];
  string              table_path;

  function automatic bit legal_row(logic [4*LANES-1:0] row);
    if ($isunknown(row)) return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (row[4*lane +: 4] > 4'd8) return 1'b0;
    return 1'b1;
  endfunction

  // Every entry starts at all ones, which no row holds because a weight is
  // at most 8, so a short or long file also shows in two-state simulators.
  initial begin
    if (!$value$plusargs("table=%s", table_path))
      $fatal(1, "testbench: no +table=FILE given");
    for (int row = 0; row <= ROWS; row++)
      expected[row] = '1;
    $readmemh(table_path, expected);
    for (int row = 0; row < ROWS; row++)
      if (!legal_row(expected[row]))
        $fatal(1, "testbench: %s has no valid row %0d of %0d", table_path, row, ROWS);
    if (expected[ROWS] !== '1)
      $fatal(1, "testbench: %s holds more than %0d rows", table_path, ROWS);
  end

  // Rows are stored by split, then size, word and row
  function automatic int row_index(int split, int size, int word, int row);
    int base = split * 2 * (WORDS[0] + WORDS[1] + WORDS[2]);
    for (int below = 0; below < size; below++)
      base += 2 * WORDS[below];
    return base + 2 * word + row;
  endfunction

  // ==========================================================================
  // Check
  // ==========================================================================

  typedef struct {
    int cycle;
    int split;
    int size;
    int word;
    int row;
  } due_t;

  due_t due [$];
  int   cycle   = 0;
  int   checked = 0;
  int   fails   = 0;

  // Inputs change and the weights are sampled at the falling edge. Row 0 of
  // a word is out two falling edges after its in_valid, row 1 one later.
  task automatic check();
    due_t               item;
    logic [4*LANES-1:0] model;

    if (due.size() == 0 || due[0].cycle != cycle) return;
    item  = due.pop_front();
    model = expected[row_index(item.split, item.size, item.word, item.row)];
    checked++;
    if (weight !== model) begin
      fails++;
      if (fails <= MAX_REPORTS)
        $display("WEIGHT UNIT MISMATCH split %0d size %0d word %0d row %0d: weight %h, model %h",
                 item.split, item.size, item.word, item.row, weight, model);
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    check();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    repeat (3) @(negedge clk);
    core_rst = 1'b0;

    // One word every two cycles, held through the idle cycle, as the blend
    // drives it at 8 lanes
    for (int split = 0; split < SPLITS; split++) begin
      for (int size = 0; size < 3; size++) begin
        for (int word = 0; word < WORDS[size]; word++) begin
          step();
          in_valid = 1'b1;
          in_split = 6'(split);
          in_size  = 2'(size);
          in_word  = 6'(word);
          due.push_back('{cycle + 2, split, size, word, 0});
          due.push_back('{cycle + 3, split, size, word, 1});
          step();
          in_valid = 1'b0;
        end
      end
    end
    while (due.size() != 0) begin
      if (cycle > due[0].cycle) $fatal(1, "testbench: row due at cycle %0d missed", due[0].cycle);
      step();
    end

    if (fails != 0) begin
      $display("WEIGHT UNIT FAIL: %0d mismatches in %0d rows", fails, checked);
      $fatal(1, "weights differ from the model");
    end
    if (checked != ROWS) begin
      $display("WEIGHT UNIT FAIL: %0d rows checked, expected %0d", checked, ROWS);
      $fatal(1, "the run did not cover the table");
    end
    $display("WEIGHT UNIT PASS: %0d rows (%0d splits, sizes 8, 16 and 32, every word, both rows) in %0d cycles",
             checked, SPLITS, cycle);
    $finish;
  end

endmodule
