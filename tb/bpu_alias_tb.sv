// ----------------------------------------------------------------------------
// bpu_alias_tb.sv
// Directed slice test of the taken bit's row fold
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bpu_alias_tb #(
  parameter bit FOLD_TAKEN = 1'b1
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int         POSITIONS    = bpu_pkg::POSITIONS;
  localparam int         SLICES       = bpu_pkg::SLICES;
  localparam int         ENTRY_BITS   = bpu_pkg::ENTRY_BITS;
  localparam int         PSUM_BITS    = bpu_pkg::PSUM_BITS;
  localparam int         SLOTS        = bpu_pkg::SLOTS;
  localparam int         ROWS         = 128;
  localparam int         WEIGHT_LIMIT = 127;
  localparam logic [6:0] TOP_ROW_BIT  = 7'h40;

  localparam real        CLK_PERIOD   = 1.25;
  localparam real        SAMPLE_DELAY = 0.3;
  localparam real        WATCHDOG_NS  = 100_000.0;

  typedef logic [12:0] entry_t;
  typedef logic [6:0]  rows_t [POSITIONS];
  typedef int          sums_t [SLOTS];

  // ==========================================================================
  // Design and reference model
  // ==========================================================================
  logic                            clk = 1'b0;
  logic                            rst = 1'b1;
  logic                            blk_valid = 1'b0;
  logic [5:0]                      blk_tag = '0;
  logic [11:0]                     blk_hash = '0;
  logic [POSITIONS*ENTRY_BITS-1:0] stk_entry = '0;
  logic                            trn_valid = 1'b0;
  logic [5:0]                      trn_tag = '0;
  logic [2:0]                      trn_slot = '0;
  logic                            trn_taken = 1'b0;
  logic                            init_valid = 1'b0;
  logic [6:0]                      init_row = '0;
  logic [SLOTS*PSUM_BITS-1:0]      psum_value;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  bpu_slice dut (
    .clk        (clk),
    .rst        (rst),
    .blk_valid  (blk_valid),
    .blk_tag    (blk_tag),
    .blk_hash   (blk_hash),
    .stk_entry  (stk_entry),
    .trn_valid  (trn_valid),
    .trn_tag    (trn_tag),
    .trn_slot   (trn_slot),
    .trn_taken  (trn_taken),
    .init_valid (init_valid),
    .init_row   (init_row),
    .psum_value (psum_value),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // Only the model's hash functions are called, so it is held in reset
  bpu_model #(
    .FOLD_TAKEN (FOLD_TAKEN)
  ) u_model (
    .clk            (clk),
    .rst_n          (1'b0),
    .fetch_valid    (1'b0),
    .fetch_addr     ('0),
    .fetch_mask     ('0),
    .fetch_tag      ('0),
    .upd_valid      (1'b0),
    .upd_tag        ('0),
    .upd_slot       ('0),
    .upd_taken      (1'b0),
    .upd_mispredict (1'b0),
    .threshold      ('0),
    .fetch_ready    (),
    .upd_ready      (),
    .pred_valid     (),
    .pred_tag       (),
    .pred_taken     (),
    .ready          (),
    .blocks         (),
    .trainings      ()
  );

  // Weight-table read address of each position
  logic [6:0] read_row [POSITIONS];

  for (genvar position = 0; position < POSITIONS; position++) begin : g_probe
    assign read_row[position] = dut.g_position[position].u_position.u_weights.read_addr;
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int error_count = 0;

  function automatic void fail(input string reason);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  // ==========================================================================
  // Expected rows and sums
  // ==========================================================================
  // Weights as the bench expects them, stepped with the model's rows
  int weight [POSITIONS][ROWS][SLOTS];

  function automatic rows_t model_rows(input logic [42:0] address, input int slice,
                                       input entry_t history [POSITIONS]);
    rows_t rows;
    for (int p = 0; p < POSITIONS; p++)
      rows[p] = u_model.row_index(address, slice * POSITIONS + p, history[p]);
    return rows;
  endfunction

  function automatic sums_t expected_sums(input rows_t rows, input entry_t history [POSITIONS]);
    sums_t sums;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sums[slot] = 0;
      for (int p = 0; p < POSITIONS; p++)
        sums[slot] += history[p][12] ? weight[p][rows[p]][slot] : -weight[p][rows[p]][slot];
    end
    return sums;
  endfunction

  function automatic void step_weights(input rows_t rows, input entry_t history [POSITIONS],
                                       input int slot, input logic taken);
    int value;
    for (int p = 0; p < POSITIONS; p++) begin
      value = weight[p][rows[p]][slot] + ((history[p][12] == taken) ? 1 : -1);
      weight[p][rows[p]][slot] = (value > WEIGHT_LIMIT) ? WEIGHT_LIMIT
                               : (value < -WEIGHT_LIMIT) ? -WEIGHT_LIMIT : value;
    end
  endfunction

  // One line for each block, at its first position that differs
  function automatic void check_rows(input string what, input rows_t seen, input rows_t expected);
    int first;
    int count;
    first = -1;
    count = 0;
    for (int p = POSITIONS - 1; p >= 0; p--)
      if (seen[p] !== expected[p]) begin
        first = p;
        count++;
      end
    if (count > 0)
      fail($sformatf("%s: row of position %0d is 0x%02h, model 0x%02h (%0d positions differ)", what,
                     first, seen[first], expected[first], count));
  endfunction

  function automatic void check_sums(input string what, input sums_t seen, input sums_t expected);
    for (int slot = 0; slot < SLOTS; slot++)
      if (seen[slot] != expected[slot])
        fail($sformatf("%s: slot %0d partial sum is %0d, model %0d", what, slot, seen[slot],
                       expected[slot]));
  endfunction

  // ==========================================================================
  // Slice transactions
  // ==========================================================================
  // Inputs change at the falling edge. The row is sampled in F2 and the
  // partial sums in the cycle after F4.
  task automatic clear_tables();
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      init_valid = 1'b1;
      init_row   = 7'(row);
      @(negedge clk);
    end
    init_valid = 1'b0;
    repeat (4) @(negedge clk);
    foreach (weight[p, row, slot])
      weight[p][row][slot] = 0;
  endtask

  task automatic predict(input logic [42:0] address, input int slice, input int tag,
                         input entry_t history [POSITIONS], output rows_t rows, output sums_t sums);
    blk_valid = 1'b1;
    blk_tag   = 6'(tag);
    blk_hash  = u_model.block_hash(address) ^ u_model.slice_key(slice);
    @(negedge clk);
    blk_valid = 1'b0;
    for (int p = 0; p < POSITIONS; p++)
      stk_entry[ENTRY_BITS*p +: ENTRY_BITS] = {history[p][11:0], history[p][12]};
    #(SAMPLE_DELAY);
    rows = read_row;
    repeat (3) @(negedge clk);
    for (int slot = 0; slot < SLOTS; slot++)
      sums[slot] = int'($signed(psum_value[PSUM_BITS*slot +: PSUM_BITS]));
    @(negedge clk);
  endtask

  task automatic train(input int tag, input int slot, input logic taken, output rows_t rows);
    trn_valid = 1'b1;
    trn_tag   = 6'(tag);
    trn_slot  = 3'(slot);
    trn_taken = taken;
    @(negedge clk);
    trn_valid = 1'b0;
    #(SAMPLE_DELAY);
    rows = read_row;
    repeat (5) @(negedge clk);
  endtask

  // ==========================================================================
  // Aliasing cases
  // ==========================================================================
  // Histories A and B differ only in the taken bit of one entry. Both are
  // predicted, each is trained once towards taken, and both are predicted
  // again. The changed position must read one row for both in the frozen
  // design, and rows that differ in bit 6 alone with the fix.
  int split_cases = 0;
  int shared_cases = 0;
  int case_count = 0;

  task automatic run_case(input int slice, input int position, inout int tag);
    logic [42:0] address;
    entry_t      history_a [POSITIONS];
    entry_t      history_b [POSITIONS];
    rows_t       model_a;
    rows_t       model_b;
    rows_t       seen_a;
    rows_t       seen_b;
    rows_t       seen_train;
    sums_t       sums_a;
    sums_t       sums_b;
    logic [6:0]  difference;
    string       name;
    int          slot;
    int          tag_a;
    int          tag_b;

    name    = $sformatf("slice %0d position %0d", slice, position);
    address = {random_word()[10:0], random_word()};
    for (int p = 0; p < POSITIONS; p++)
      history_a[p] = {random_word()[0], random_word()[11:0]};
    history_a[position][12] = 1'b1;
    history_b               = history_a;
    history_b[position][12] = 1'b0;
    slot    = (slice * POSITIONS + position) % SLOTS;
    tag_a   = tag;
    tag_b   = (tag + 1) % 64;
    tag     = (tag + 2) % 64;
    model_a = model_rows(address, slice, history_a);
    model_b = model_rows(address, slice, history_b);

    predict(address, slice, tag_a, history_a, seen_a, sums_a);
    predict(address, slice, tag_b, history_b, seen_b, sums_b);

    // Rows of the design first, then against the model
    for (int p = 0; p < POSITIONS; p++) begin
      difference = seen_a[p] ^ seen_b[p];
      if (p != position && difference != 0)
        fail($sformatf("%s: unchanged position %0d reads rows 0x%02h and 0x%02h", name, p,
                       seen_a[p], seen_b[p]));
    end
    difference = seen_a[position] ^ seen_b[position];
    if (difference == TOP_ROW_BIT)
      split_cases++;
    else if (difference == 0)
      shared_cases++;
    if (difference != (FOLD_TAKEN ? TOP_ROW_BIT : 7'h00))
      fail($sformatf("%s: changed position reads rows 0x%02h and 0x%02h, expected %s", name,
                     seen_a[position], seen_b[position],
                     FOLD_TAKEN ? "rows that differ in bit 6 alone" : "one row"));
    check_rows({name, ", A"}, seen_a, model_a);
    check_rows({name, ", B"}, seen_b, model_b);
    check_sums({name, ", A before training"}, sums_a, expected_sums(model_a, history_a));
    check_sums({name, ", B before training"}, sums_b, expected_sums(model_b, history_b));

    train(tag_a, slot, 1'b1, seen_train);
    check_rows({name, ", training of A"}, seen_train, model_a);
    step_weights(model_a, history_a, slot, 1'b1);
    train(tag_b, slot, 1'b1, seen_train);
    check_rows({name, ", training of B"}, seen_train, model_b);
    step_weights(model_b, history_b, slot, 1'b1);

    predict(address, slice, tag_a, history_a, seen_a, sums_a);
    check_sums({name, ", A after training"}, sums_a, expected_sums(model_a, history_a));
    predict(address, slice, tag_b, history_b, seen_b, sums_b);
    check_sums({name, ", B after training"}, sums_b, expected_sums(model_b, history_b));
    case_count++;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int unsigned seed;
    int          tag;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = (seed + 1) * 32'h9e37_79b9;
    $display("bpu_alias_tb: seed %0d, taken bit folded into the row: %0d", seed, FOLD_TAKEN);

    @(negedge clk);
    clear_tables();
    tag = 0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int position = 0; position < POSITIONS; position++)
        run_case(slice, position, tag);

    $display("bpu_alias_tb: %0d cases, the changed position shares one row in %0d and splits on bit 6 in %0d",
             case_count, shared_cases, split_cases);
    if (case_count != SLICES * POSITIONS)
      fail($sformatf("%0d of %0d cases ran", case_count, SLICES * POSITIONS));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", error_count);
    $finish;
  end

endmodule
