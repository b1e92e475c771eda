// ----------------------------------------------------------------------------
// bpu_tb.sv
// Self-checking top-level testbench of bpu
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bpu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [11:0] ID_OFFSET         = 12'h000;
  localparam logic [11:0] STATUS_OFFSET     = 12'h004;
  localparam logic [11:0] THRESHOLD_OFFSET  = 12'h008;
  localparam logic [11:0] BLOCKS_OFFSET     = 12'h00c;
  localparam logic [11:0] TRAININGS_OFFSET  = 12'h010;
  localparam logic [31:0] ID_VALUE          = 32'h4250_5501;
  localparam int          DEFAULT_THRESHOLD = 137;

  localparam int          POSITIONS         = bpu_pkg::POSITIONS;
  localparam int          DEPTH             = 4 * POSITIONS;
  localparam int          TAGS              = bpu_pkg::TAGS;
  localparam int          WEIGHT_LIMIT      = 127;
  localparam int          MAX_SUM           = WEIGHT_LIMIT * (DEPTH + 1);
  localparam int          MAX_THRESHOLD     = 16383;
  localparam int          INIT_CYCLES       = 128;
  localparam int          PRED_LATENCY      = 6;
  localparam int          TAG_REUSE         = 7;
  localparam int          NEVER             = -1000;

  localparam real         HCLK_PERIOD       = 2.5;
  localparam real         SAMPLE_DELAY      = 0.05;
  localparam int          CORE_RESET_CYCLES = 16;
  localparam real         FABRIC_RESET_NS   = 8.0 * HCLK_PERIOD;

  localparam int          BUS_OKAY          = 0;
  localparam int          BUS_ERROR         = 1;
  localparam int          BUS_CUT           = 2;
  localparam int          BUS_NONE          = 3;

  localparam logic [1:0]  IDLE              = 2'b00;
  localparam logic [1:0]  BUSY              = 2'b01;
  localparam logic [1:0]  NONSEQ            = 2'b10;
  localparam logic [1:0]  SEQ               = 2'b11;

  localparam logic [11:0] SLICE_KEY [4]     = '{12'h000, 12'h5a3, 12'hc36, 12'h9f1};

  typedef logic [DEPTH-1:0][12:0] stack_t;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string       test_name;
  int unsigned seed;
  real         clk_period;
  real         hclk_phase;
  real         watchdog_ns;

  // ==========================================================================
  // Design and reference model
  // ==========================================================================
  logic        clk  = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;

  logic        fetch_valid;
  logic        fetch_ready;
  logic [42:0] fetch_addr;
  logic [7:0]  fetch_mask;
  logic [5:0]  fetch_tag;

  logic        pred_valid;
  logic [5:0]  pred_tag;
  logic [7:0]  pred_taken;

  logic        upd_valid;
  logic        upd_ready;
  logic [5:0]  upd_tag;
  logic [2:0]  upd_slot;
  logic        upd_taken;
  logic        upd_mispredict;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        hready_hold;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  logic [13:0] threshold;
  logic        model_fetch_ready;
  logic        model_upd_ready;
  logic        model_pred_valid;
  logic [5:0]  model_pred_tag;
  logic [7:0]  model_pred_taken;
  logic        model_ready;
  logic [31:0] model_blocks;
  logic [31:0] model_trainings;

  // Another slave's wait state is shown by holding hready low, and only while
  // this slave has no data phase of its own.
  assign hready = hreadyout & ~hready_hold;

  bpu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_addr     (fetch_addr),
    .fetch_mask     (fetch_mask),
    .fetch_tag      (fetch_tag),
    .pred_valid     (pred_valid),
    .pred_tag       (pred_tag),
    .pred_taken     (pred_taken),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_taken      (upd_taken),
    .upd_mispredict (upd_mispredict),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bpu_model u_model (
    .clk            (clk),
    .rst_n          (rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_addr     (fetch_addr),
    .fetch_mask     (fetch_mask),
    .fetch_tag      (fetch_tag),
    .upd_valid      (upd_valid),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_taken      (upd_taken),
    .upd_mispredict (upd_mispredict),
    .threshold      (threshold),
    .fetch_ready    (model_fetch_ready),
    .upd_ready      (model_upd_ready),
    .pred_valid     (model_pred_valid),
    .pred_tag       (model_pred_tag),
    .pred_taken     (model_pred_taken),
    .ready          (model_ready),
    .blocks         (model_blocks),
    .trainings      (model_trainings)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int cycle       = 0;
  int hcycle      = 0;
  int error_count = 0;

  function automatic void fail(input string reason);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, reason);
    if (error_count == 20) begin
      $display("BENCH FAIL run stopped after %0d failures", error_count);
      $finish;
    end
  endfunction

  always @(posedge clk)  cycle  <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // One xorshift stream per process keeps each sequence independent of the
  // order in which the simulator runs processes at one time step.
  localparam int RANDOM_FETCH  = 0;
  localparam int RANDOM_UPDATE = 1;
  localparam int RANDOM_BUS    = 2;
  localparam int RANDOM_RUN    = 3;

  logic [31:0] random_state [4];

  function automatic void random_seed(input int unsigned value);
    for (int i = 0; i < 4; i++) begin
      random_state[i] = (value + 1) * 32'h9e37_79b9 ^ (32'h1234_5678 * (i + 1));
      if (random_state[i] == 0)
        random_state[i] = 32'h2545_f491;
    end
  endfunction

  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic bit random_chance(input int stream, input int percent);
    return int'(random_word(stream) % 100) < percent;
  endfunction

  function automatic logic [42:0] random_address(input int stream);
    return {random_word(stream)[10:0], random_word(stream)};
  endfunction

  function automatic real random_offset(input int stream, input real low, input real high);
    return low + (high - low) * real'(random_word(stream) % 1000) / 1000.0;
  endfunction

  // ==========================================================================
  // Hashes and sums
  // ==========================================================================
  function automatic logic [7:0] bias_index(input logic [42:0] address);
    logic [37:0] b;
    b = address[42:5];
    return b[7:0] ^ b[15:8] ^ b[23:16] ^ b[31:24] ^ {2'b00, b[37:32]};
  endfunction

  function automatic logic [11:0] block_hash(input logic [42:0] address);
    logic [37:0] b;
    b = address[42:5];
    return b[11:0] ^ b[23:12] ^ b[35:24] ^ {10'b0, b[37:36]};
  endfunction

  function automatic logic [11:0] branch_hash(input logic [42:0] address, input int slot);
    logic [40:0] a;
    a = {address[42:5], 3'(slot)};
    return a[11:0] ^ a[23:12] ^ a[35:24] ^ {7'b0, a[40:36]};
  endfunction

  function automatic logic [6:0] fold7(input logic [11:0] x);
    return x[6:0] ^ {2'b00, x[11:7]};
  endfunction

  function automatic logic [11:0] rotl12(input logic [11:0] x, input int places);
    logic [23:0] doubled;
    doubled = {x, x} << places;
    return doubled[23:12];
  endfunction

  function automatic logic [6:0] row_index(input logic [42:0] address, input int position,
                                           input logic [11:0] entry_hash);
    int          slice;
    int          local_position;
    logic [11:0] slice_hash;
    logic [6:0]  address_part;
    slice          = position / POSITIONS;
    local_position = position % POSITIONS;
    slice_hash     = block_hash(address) ^ SLICE_KEY[slice];
    address_part   = fold7(rotl12(slice_hash, local_position % 12)) ^ 7'((37 * local_position) % 128);
    return address_part ^ fold7(entry_hash);
  endfunction

  // Stack entries are read as {taken, hash}. The saturation run checks this
  // layout on its first push.
  function automatic logic [11:0] entry_hash(input logic [12:0] entry);
    return entry[11:0];
  endfunction

  function automatic logic entry_taken(input logic [12:0] entry);
    return entry[12];
  endfunction

  function automatic stack_t model_stack();
    stack_t view;
    for (int i = 0; i < DEPTH; i++)
      view[i] = u_model.stack_entry(i);
    return view;
  endfunction

  function automatic stack_t push_entry(input stack_t view, input logic [12:0] entry);
    stack_t result;
    int     match;
    match = DEPTH - 1;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (entry_hash(view[i]) == entry_hash(entry))
        match = i;
    result[0] = entry;
    for (int i = 1; i < DEPTH; i++)
      result[i] = (i <= match) ? view[i-1] : view[i];
    return result;
  endfunction

  function automatic int weight_key(input int position, input int row, input int slot);
    return (position * 128 + row) * 8 + slot;
  endfunction

  function automatic int perceptron_sum(input logic [42:0] address, input int slot, input stack_t view);
    int sum;
    int weight;
    sum = int'(u_model.bias_weight(int'(bias_index(address)), slot));
    for (int p = 0; p < DEPTH; p++) begin
      weight = int'(u_model.weight(p, int'(row_index(address, p, entry_hash(view[p]))), slot));
      sum += entry_taken(view[p]) ? weight : -weight;
    end
    return sum;
  endfunction

  function automatic int saturate(input int value);
    return (value > WEIGHT_LIMIT) ? WEIGHT_LIMIT : (value < -WEIGHT_LIMIT) ? -WEIGHT_LIMIT : value;
  endfunction

  function automatic int first_slot(input logic [7:0] value);
    for (int k = 0; k < 8; k++)
      if (value[k])
        return k;
    return 8;
  endfunction

  // ==========================================================================
  // Traffic state
  // ==========================================================================
  typedef struct {
    int          edge_number;
    logic [5:0]  tag;
    logic [7:0]  mask;
  } flight_t;

  typedef struct {
    int          ready_cycle;
    logic [5:0]  tag;
    logic [2:0]  slot;
    logic        taken;
    logic        mispredict;
  } outcome_t;

  logic [7:0]  tag_mask       [TAGS];
  logic [7:0]  tag_outcome    [TAGS];
  bit          tag_auto       [TAGS];
  int          tag_edge       [TAGS];
  bit          tag_returned   [TAGS];
  int          tag_pending    [TAGS];
  logic [7:0]  tag_prediction [TAGS];

  flight_t     flight[$];
  outcome_t    outcome_queue[$];

  // Side information that travels with the port values
  bit          fetch_auto      = 1'b0;
  logic [7:0]  fetch_outcome   = '0;
  bit          fetch_waived    = 1'b0;
  bit          upd_outcome     = 1'b0;

  int          predictions_since_reset = 0;
  int          blocks_accepted  = 0;
  int          updates_accepted = 0;
  int          lenient_until    = NEVER;
  bit          waive_rules      = 1'b0;
  bit          ready_history [1024];
  bit          fetch_at_ready   = 1'b0;
  bit          update_at_ready  = 1'b0;
  int          earliest_reuses  = 0;

  // Block-rate window
  bit          rate_open        = 1'b0;
  int          rate_cycles      = 0;
  int          rate_accepted    = 0;
  int          rate_trainings_start;
  int          rate_trainings   = 0;

  // ==========================================================================
  // Reset control
  // ==========================================================================
  int  reset_fall_cycle = NEVER;
  int  reset_rise_cycle = NEVER;
  int  ready_cycle      = NEVER;
  int  ready_low_count  = 0;
  real reset_fall_time  = -1.0;
  real reset_rise_time  = -1.0;
  bit  checking         = 1'b0;
  bit  hresetn_at_edge  = 1'b0;
  bit  fabric_reset_seen = 1'b0;

  always @(posedge hclk) begin
    hresetn_at_edge <= hresetn;
    if (!hresetn)
      fabric_reset_seen <= 1'b1;
  end

  task automatic flush_traffic();
    for (int t = 0; t < TAGS; t++) begin
      tag_edge[t]     = NEVER;
      tag_returned[t] = 1'b1;
      tag_pending[t]  = 0;
      tag_mask[t]     = '0;
    end
    flight.delete();
    outcome_queue.delete();
    upd_outcome = 1'b0;
    predictions_since_reset = 0;
  endtask

  // rst_n is dropped at a random point of a clk cycle, or at reset_delay
  // after the edge when that is set, kept away from the rising edge so that
  // the design and the model see it at the same edge. The core reset returns
  // THRESHOLD to its default a few edges after rst_n, so a changed value
  // needs an empty pipeline here.
  real reset_delay = -1.0;

  task automatic core_reset_begin();
    @(posedge clk);
    if (reset_delay > 0.0)
      #(reset_delay);
    else
      #(random_offset(RANDOM_RUN, 0.1, clk_period - 0.1));
    if (!margin_equivalent(threshold, 14'(DEFAULT_THRESHOLD))
        && (flight.size() > 0 || fetch_source != SOURCE_NONE))
      fail($sformatf("core reset with THRESHOLD at %0d and blocks in flight", threshold));
    rst_n            = 1'b0;
    reset_fall_cycle = cycle;
    reset_fall_time  = $realtime;
    threshold        = 14'(DEFAULT_THRESHOLD);
    ready_cycle      = NEVER;
    lenient_until    = cycle + 8;
  endtask

  task automatic core_reset_end();
    rst_n            = 1'b1;
    reset_rise_cycle = cycle;
    reset_rise_time  = $realtime;
    ready_cycle      = NEVER;
    threshold        = 14'(DEFAULT_THRESHOLD);
  endtask

  task automatic core_reset(input real low_ns);
    core_reset_begin();
    fork
      begin
        repeat (6) @(posedge clk);
        flush_traffic();
      end
    join_none
    #(low_ns);
    core_reset_end();
  endtask

  task automatic fabric_reset_begin();
    hresetn = 1'b0;
  endtask

  // hresetn is released just after a rising edge of hclk, as AHB-Lite defines.
  task automatic fabric_reset_end();
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
  endtask

  task automatic fabric_reset(input real low_ns);
    fabric_reset_begin();
    #(low_ns - 0.1);
    fabric_reset_end();
  endtask

  task automatic wait_ready();
    int limit;
    limit = cycle + INIT_CYCLES + 40;
    while (!(fetch_ready && rst_n) && cycle < limit)
      @(negedge clk);
    if (!fetch_ready)
      fail("fetch_ready did not rise after the core reset");
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hcycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================
  int last_model_trainings = 0;

  function automatic void check_equal(input string name, input logic [7:0] design_value,
                                      input logic [7:0] model_value);
    if (design_value !== model_value)
      fail($sformatf("%s is 0x%0h, model 0x%0h", name, design_value, model_value));
  endfunction

  function automatic void core_monitor();
    bit      lenient;
    int      next_edge;
    int      t;
    flight_t block;

    lenient   = cycle <= lenient_until;
    next_edge = cycle + 1;

    // Model comparison
    if (checking) begin
      if ($isunknown({fetch_ready, upd_ready, pred_valid, pred_tag, pred_taken}))
        fail("X on a core output");
      check_equal("fetch_ready", 8'(fetch_ready), 8'(model_fetch_ready));
      check_equal("upd_ready",   8'(upd_ready),   8'(model_upd_ready));
      check_equal("pred_valid",  8'(pred_valid),  8'(model_pred_valid));
      check_equal("pred_tag",    8'(pred_tag),    8'(model_pred_tag));
      check_equal("pred_taken",  pred_taken,      model_pred_taken);
    end

    // Reset and initialization
    if (checking) begin
      if (!rst_n && cycle >= reset_fall_cycle + 4 && (fetch_ready || upd_ready))
        fail("fetch_ready or upd_ready high during the core reset");
      if (rst_n && ready_cycle == NEVER && reset_rise_cycle != NEVER) begin
        if (fetch_ready) begin
          ready_cycle = cycle;
          if (cycle < reset_rise_cycle + INIT_CYCLES || cycle > reset_rise_cycle + INIT_CYCLES + 8)
            fail($sformatf("fetch_ready rose %0d cycles after rst_n", cycle - reset_rise_cycle));
          if (!upd_ready)
            fail("upd_ready did not rise with fetch_ready");
          if (fetch_at_ready && !fetch_valid)
            fail("no block offered in the first cycle after initialization");
          if (update_at_ready && !upd_valid)
            fail("no update offered in the first cycle after initialization");
        end else if (upd_ready) begin
          fail("upd_ready rose before fetch_ready");
        end
      end
      if (rst_n && ready_cycle != NEVER && cycle > ready_cycle) begin
        if (!fetch_ready)
          ready_low_count++;
        if (!upd_ready)
          fail("upd_ready low outside reset and initialization");
      end
    end

    // Prediction port
    if (checking) begin
      while (flight.size() > 0 && flight[0].edge_number + PRED_LATENCY < cycle) begin
        if (!lenient)
          fail($sformatf("no prediction for tag %0d accepted at edge %0d",
                         flight[0].tag, flight[0].edge_number));
        void'(flight.pop_front());
      end
      if (pred_valid) begin
        predictions_since_reset++;
        if (flight.size() > 0 && flight[0].edge_number + PRED_LATENCY == cycle) begin
          block = flight.pop_front();
          if (pred_tag !== block.tag)
            fail($sformatf("pred_tag %0d, expected %0d", pred_tag, block.tag));
          if ((pred_taken & ~block.mask) != 0)
            fail($sformatf("pred_taken 0x%0h outside fetch_mask 0x%0h", pred_taken, block.mask));
          if (!$onehot0(pred_taken))
            fail($sformatf("pred_taken 0x%0h is not one-hot", pred_taken));
          tag_prediction[block.tag] = pred_taken;
          tag_returned[block.tag]   = 1'b1;
          if (tag_auto[block.tag])
            queue_outcomes(block.tag);
        end else if (!lenient) begin
          fail($sformatf("prediction for tag %0d with no block in flight", pred_tag));
        end
      end else if (pred_tag != 0 || pred_taken != 0) begin
        fail("pred_tag or pred_taken not 0 while pred_valid is 0");
      end
    end

    // Fetch acceptance and the first tag rule
    if (fetch_valid === 1'b1 && fetch_ready === 1'b1) begin
      t = int'(fetch_tag);
      blocks_accepted++;
      if (tag_edge[t] != NEVER && next_edge - tag_edge[t] == TAG_REUSE)
        earliest_reuses++;
      if (checking && tag_edge[t] != NEVER && next_edge - tag_edge[t] < TAG_REUSE)
        fail($sformatf("tag %0d presented again %0d edges after edge %0d", t,
                       next_edge - tag_edge[t], tag_edge[t]));
      if (checking && tag_pending[t] != 0 && !fetch_waived)
        fail($sformatf("tag %0d reissued with %0d outcomes not yet sent", t, tag_pending[t]));
      tag_edge[t]     = next_edge;
      tag_returned[t] = 1'b0;
      tag_mask[t]     = fetch_mask;
      tag_auto[t]     = fetch_auto;
      tag_outcome[t]  = fetch_outcome;
      tag_pending[t]  = 0;
      flight.push_back('{next_edge, fetch_tag, fetch_mask});
    end

    // Update acceptance and the second tag rule
    if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
      t = int'(upd_tag);
      updates_accepted++;
      if (checking && tag_edge[t] != NEVER && next_edge - tag_edge[t] <= PRED_LATENCY && !upd_waived)
        fail($sformatf("update for tag %0d accepted %0d edges after a new block with that tag",
                       t, next_edge - tag_edge[t]));
      if (upd_outcome && tag_pending[t] > 0)
        tag_pending[t]--;
    end

    // Block rate
    if (rate_open) begin
      if (rate_cycles == 0)
        rate_trainings_start = last_model_trainings;
      rate_cycles++;
      if (fetch_valid && fetch_ready)
        rate_accepted++;
      if (!fetch_valid)
        fail("fetch_valid dropped inside the block-rate window");
      rate_trainings = int'(model_trainings) - rate_trainings_start;
    end
    last_model_trainings = int'(model_trainings);
    ready_history[cycle % 1024] = fetch_ready;
    if (flight.size() > 0)
      threshold_busy = 1'b1;
  endfunction

  always @(negedge clk) begin
    #(SAMPLE_DELAY);
    core_monitor();
  end

  // ==========================================================================
  // Branch behaviour
  // ==========================================================================
  localparam int ALWAYS_TAKEN   = 0;
  localparam int NEVER_TAKEN    = 1;
  localparam int MOSTLY_TAKEN   = 2;
  localparam int RARELY_TAKEN   = 3;
  localparam int LOOP           = 4;
  localparam int CORRELATED     = 5;
  localparam int ALTERNATING    = 6;
  localparam int RANDOM_BRANCH  = 7;
  localparam int PROGRAM_BLOCKS = 40;

  logic [42:0] program_address   [PROGRAM_BLOCKS];
  logic [7:0]  program_mask      [PROGRAM_BLOCKS];
  int          program_behaviour [PROGRAM_BLOCKS][8];
  int          program_target    [PROGRAM_BLOCKS][8];
  int          program_count     [PROGRAM_BLOCKS][8];
  int          program_period    [PROGRAM_BLOCKS][8];
  int          program_link      [PROGRAM_BLOCKS][8];
  int          program_block     = 0;
  logic [15:0] global_history    = '0;

  function automatic logic [7:0] random_mask(input int stream, input int zero_percent);
    logic [7:0] mask;
    int         pick;
    mask = '0;
    pick = random_range(stream, 0, 99);
    if (pick < zero_percent)
      return mask;
    mask[random_range(stream, 0, 7)] = 1'b1;
    if (pick >= zero_percent + 45)
      mask[random_range(stream, 0, 7)] = 1'b1;
    if (pick >= 96)
      mask[random_range(stream, 0, 7)] = 1'b1;
    if (pick == 99 && random_chance(stream, 50))
      mask = 8'hff;
    return mask;
  endfunction

  function automatic void build_program();
    logic [42:0] base;
    base = random_address(RANDOM_RUN);
    for (int i = 0; i < PROGRAM_BLOCKS; i++) begin
      program_address[i] = base + 43'(i * 32 * random_range(RANDOM_RUN, 1, 3))
                         + 43'(random_range(RANDOM_RUN, 0, 31));
      if (random_chance(RANDOM_RUN, 10))
        program_address[i] = random_address(RANDOM_RUN);
      program_mask[i] = random_mask(RANDOM_RUN, 35);
      for (int k = 0; k < 8; k++) begin
        program_behaviour[i][k] = random_range(RANDOM_RUN, 0, 7);
        program_target[i][k]    = random_range(RANDOM_RUN, 0, PROGRAM_BLOCKS - 1);
        program_count[i][k]     = 0;
        program_period[i][k]    = random_range(RANDOM_RUN, 3, 9);
        program_link[i][k]      = random_range(RANDOM_RUN, 0, 7);
      end
    end
  endfunction

  function automatic logic branch_outcome(input int block, input int slot);
    logic outcome;
    program_count[block][slot]++;
    case (program_behaviour[block][slot])
      ALWAYS_TAKEN:  outcome = 1'b1;
      NEVER_TAKEN:   outcome = 1'b0;
      MOSTLY_TAKEN:  outcome = random_chance(RANDOM_FETCH, 90);
      RARELY_TAKEN:  outcome = random_chance(RANDOM_FETCH, 10);
      LOOP:          outcome = (program_count[block][slot] % program_period[block][slot]) != 0;
      CORRELATED:    outcome = global_history[program_link[block][slot]] ^ slot[0];
      ALTERNATING:   outcome = program_count[block][slot][0];
      RANDOM_BRANCH: outcome = random_chance(RANDOM_FETCH, 50);
      default:       outcome = 1'b0;
    endcase
    return outcome;
  endfunction

  function automatic logic [7:0] draw_outcomes(input int block);
    logic [7:0] outcome;
    bit         executed;
    outcome  = '0;
    executed = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (program_mask[block][k]) begin
        outcome[k] = branch_outcome(block, k);
        if (executed)
          global_history = {global_history[14:0], outcome[k]};
        if (outcome[k])
          executed = 1'b0;
      end
    end
    return outcome;
  endfunction

  // ==========================================================================
  // Fetch unit and branch unit
  // ==========================================================================
  localparam int SOURCE_NONE    = 0;
  localparam int SOURCE_RANDOM  = 1;
  localparam int SOURCE_PROGRAM = 2;

  int fetch_source        = SOURCE_NONE;
  int fetch_duty          = 100;
  int quick_reuse_percent = 0;
  int fresh_percent       = 30;
  bit fetch_stop          = 1'b0;
  bit fetch_offered       = 1'b0;
  int no_tag_cycles       = 0;
  int tag_pointer         = 0;

  bit branch_unit_on      = 1'b0;
  bit update_stop         = 1'b0;
  int update_duty         = 100;
  int outcome_delay_min   = 1;
  int outcome_delay_max   = 8;
  bit update_offered      = 1'b0;
  bit upd_waived          = 1'b0;

  function automatic bit tag_free(input int t, input int next_edge);
    return tag_pending[t] == 0
        && (tag_edge[t] == NEVER || next_edge - tag_edge[t] >= TAG_REUSE)
        && (tag_returned[t] || tag_mask[t] == 0);
  endfunction

  function automatic int choose_tag();
    int next_edge;
    int chosen;
    int t;
    next_edge = cycle + 1;
    chosen    = -1;
    if (random_chance(RANDOM_FETCH, quick_reuse_percent)) begin
      for (int i = 0; i < TAGS; i++)
        if (tag_free(i, next_edge) && (chosen < 0 || tag_edge[i] > tag_edge[chosen]))
          chosen = i;
    end else begin
      for (int i = 0; i < TAGS && chosen < 0; i++) begin
        t = (tag_pointer + i) % TAGS;
        if (tag_free(t, next_edge))
          chosen = t;
      end
    end
    if (chosen >= 0)
      tag_pointer = (chosen + 1) % TAGS;
    return chosen;
  endfunction

  function automatic void fetch_junk();
    fetch_valid   = 1'b0;
    fetch_addr    = random_address(RANDOM_FETCH);
    fetch_mask    = random_word(RANDOM_FETCH)[7:0];
    fetch_tag     = random_word(RANDOM_FETCH)[5:0];
    fetch_auto    = 1'b0;
    fetch_waived  = 1'b0;
  endfunction

  function automatic void next_program_block(output logic [42:0] address, output logic [7:0] mask,
                                             output logic [7:0] outcome);
    int block;
    int taken_slot;
    block      = program_block;
    address    = program_address[block];
    mask       = program_mask[block];
    outcome    = draw_outcomes(block);
    taken_slot = first_slot(outcome & mask);
    if (taken_slot < 8)
      program_block = program_target[block][taken_slot];
    else if (random_chance(RANDOM_FETCH, 4))
      program_block = random_range(RANDOM_FETCH, 0, PROGRAM_BLOCKS - 1);
    else
      program_block = (block + 1) % PROGRAM_BLOCKS;
  endfunction

  function automatic void drive_fetch();
    int          t;
    int          block;
    logic [42:0] address;
    logic [7:0]  mask;
    logic [7:0]  outcome;
    if (fetch_valid && !fetch_offered) begin
      fetch_offered = fetch_ready;
      return;
    end
    fetch_junk();
    if (!fetch_stop && random_chance(RANDOM_FETCH, fetch_duty)) begin
      t = choose_tag();
      if (t < 0) begin
        no_tag_cycles++;
      end else begin
        if (fetch_source == SOURCE_PROGRAM) begin
          next_program_block(address, mask, outcome);
        end else if (random_chance(RANDOM_FETCH, fresh_percent)) begin
          address = random_address(RANDOM_FETCH);
          mask    = random_mask(RANDOM_FETCH, 20);
          outcome = random_word(RANDOM_FETCH)[7:0];
        end else begin
          block   = random_range(RANDOM_FETCH, 0, PROGRAM_BLOCKS - 1);
          address = {program_address[block][42:5], random_word(RANDOM_FETCH)[4:0]};
          mask    = program_mask[block];
          outcome = draw_outcomes(block);
        end
        fetch_valid   = 1'b1;
        fetch_addr    = address;
        fetch_mask    = mask;
        fetch_tag     = 6'(t);
        fetch_auto    = 1'b1;
        fetch_outcome = outcome;
      end
    end
    fetch_offered = fetch_valid && fetch_ready;
  endfunction

  function automatic void queue_outcomes(input int t);
    int ready;
    ready = cycle + random_range(RANDOM_UPDATE, outcome_delay_min, outcome_delay_max);
    for (int k = 0; k < 8; k++) begin
      if (tag_mask[t][k]) begin
        outcome_queue.push_back('{ready, 6'(t), 3'(k), tag_outcome[t][k],
                                  tag_prediction[t][k] != tag_outcome[t][k]});
        tag_pending[t]++;
        if (tag_prediction[t][k])
          break;
      end
    end
  endfunction

  function automatic void update_junk();
    upd_valid      = 1'b0;
    upd_tag        = random_word(RANDOM_UPDATE)[5:0];
    upd_slot       = random_word(RANDOM_UPDATE)[2:0];
    upd_taken      = random_word(RANDOM_UPDATE)[0];
    upd_mispredict = random_word(RANDOM_UPDATE)[0];
    upd_outcome    = 1'b0;
    upd_waived     = 1'b0;
  endfunction

  function automatic void drive_update();
    outcome_t outcome;
    if (upd_valid && !update_offered) begin
      update_offered = upd_ready;
      return;
    end
    update_junk();
    if (!update_stop && outcome_queue.size() > 0 && outcome_queue[0].ready_cycle <= cycle
        && random_chance(RANDOM_UPDATE, update_duty)) begin
      outcome        = outcome_queue.pop_front();
      upd_valid      = 1'b1;
      upd_tag        = outcome.tag;
      upd_slot       = outcome.slot;
      upd_taken      = outcome.taken;
      upd_mispredict = outcome.mispredict;
      upd_outcome    = 1'b1;
    end
    update_offered = upd_valid && upd_ready;
  endfunction

  always @(negedge clk) begin
    if (fetch_source != SOURCE_NONE)
      drive_fetch();
    if (branch_unit_on)
      drive_update();
  end

  task automatic start_traffic(input int source, input int duty, input bit branch_unit);
    fetch_offered  = 1'b0;
    update_offered = 1'b0;
    fetch_stop     = 1'b0;
    update_stop    = 1'b0;
    @(negedge clk);
    fetch_source   = source;
    fetch_duty     = duty;
    branch_unit_on = branch_unit;
  endtask

  task automatic stop_fetch();
    fetch_stop = 1'b1;
    while (fetch_valid)
      @(negedge clk);
    fetch_source = SOURCE_NONE;
    fetch_stop   = 1'b0;
  endtask

  // Stops fetch and waits until no block is in flight, with the branch unit
  // still running
  task automatic pause_fetch();
    stop_fetch();
    while (flight.size() > 0)
      @(negedge clk);
  endtask

  task automatic resume_fetch(input int source);
    @(negedge clk);
    fetch_offered = 1'b0;
    fetch_source  = source;
  endtask

  // Stops fetch, lets the branch unit send every outcome, then waits until
  // nothing is left in flight.
  task automatic quiesce();
    int limit;
    stop_fetch();
    limit = cycle + 2000;
    while ((flight.size() > 0 || outcome_queue.size() > 0 || upd_valid) && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail("traffic did not drain");
    update_stop = 1'b1;
    @(negedge clk);
    branch_unit_on = 1'b0;
    update_stop    = 1'b0;
    update_junk();
    wait_cycles(12);
  endtask

  // ==========================================================================
  // Directed fetch and update
  // ==========================================================================
  // Called just after a falling edge of clk, return just after the falling
  // edge that follows acceptance.
  task automatic fetch_block(input logic [42:0] address, input logic [7:0] mask, input int t,
                             output int edge_number);
    fetch_valid   = 1'b1;
    fetch_addr    = address;
    fetch_mask    = mask;
    fetch_tag     = 6'(t);
    fetch_auto    = 1'b0;
    fetch_outcome = '0;
    fetch_waived  = waive_rules;
    while (!fetch_ready)
      @(negedge clk);
    edge_number = cycle + 1;
    @(negedge clk);
    fetch_junk();
  endtask

  task automatic send_update(input int t, input int slot, input logic taken, input logic mispredict,
                             output int edge_number);
    upd_valid      = 1'b1;
    upd_tag        = 6'(t);
    upd_slot       = 3'(slot);
    upd_taken      = taken;
    upd_mispredict = mispredict;
    upd_outcome    = 1'b0;
    upd_waived     = waive_rules;
    while (!upd_ready)
      @(negedge clk);
    edge_number = cycle + 1;
    @(negedge clk);
    update_junk();
  endtask

  task automatic wait_prediction(input int t);
    int limit;
    limit = cycle + 40;
    while (!tag_returned[t] && cycle < limit)
      @(negedge clk);
    if (!tag_returned[t])
      fail($sformatf("no prediction for tag %0d", t));
    @(negedge clk);
  endtask

  task automatic predict(input logic [42:0] address, input logic [7:0] mask, input int t,
                         output logic [7:0] prediction);
    int edge_number;
    fetch_block(address, mask, t, edge_number);
    wait_prediction(t);
    prediction = tag_prediction[t];
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    int          id;
    bit          select;
    logic [1:0]  trans;
    logic [11:0] address;
    bit          write;
    logic [2:0]  size;
    logic [31:0] data;
    int          wait_cycles;
  } bus_request_t;

  bus_request_t bus_queue[$];
  bit           bus_is_write [int];
  bus_request_t bus_address_phase;
  bus_request_t bus_data_phase;
  bit           bus_address_active = 1'b0;
  bit           bus_data_active    = 1'b0;
  bit           bus_last_ready     = 1'b1;
  bit           bus_last_resp      = 1'b0;
  bit           threshold_busy     = 1'b0;
  logic [31:0]  bus_last_rdata     = '0;
  int           bus_next_id        = 0;

  bit           bus_done        [int];
  int           bus_response    [int];
  logic [31:0]  bus_rdata       [int];
  real          bus_start_time  [int];
  int           bus_start_value [int];
  int           bus_end_value   [int];

  // Counter value that a read of this offset returns, for the bounds check
  function automatic int counter_value(input logic [11:0] address);
    if (address == BLOCKS_OFFSET)
      return int'(model_blocks);
    if (address == TRAININGS_OFFSET)
      return int'(model_trainings);
    return 0;
  endfunction

  // Two thresholds of at least MAX_SUM mark every sum as low-margin, so the
  // clk domain may take a change between them at any edge.
  function automatic bit margin_equivalent(input logic [13:0] first, input logic [13:0] second);
    return first == second || (int'(first) >= MAX_SUM && int'(second) >= MAX_SUM);
  endfunction

  // The clk domain takes a write somewhere inside its transfer, so a block
  // that reaches F5 then could see either value.
  function automatic void take_threshold(input logic [13:0] value, input bit busy);
    if (busy && !margin_equivalent(value, threshold))
      fail($sformatf("THRESHOLD changed from %0d to %0d with a block in flight", threshold, value));
    threshold = value;
  endfunction

  function automatic void bus_finish(input bus_request_t request, input int response,
                                     input logic [31:0] data);
    bus_done[request.id]      = 1'b1;
    bus_response[request.id]  = response;
    bus_rdata[request.id]     = data;
    bus_end_value[request.id] = counter_value(request.address);
    if (response == BUS_OKAY && request.write && request.address == THRESHOLD_OFFSET
        && request.size == 3'b010)
      take_threshold(request.data[13:0], threshold_busy);
  endfunction

  function automatic void bus_engine();
    // The rising edge that has just passed
    if (!hresetn_at_edge) begin
      if (bus_data_active)
        bus_finish(bus_data_phase, BUS_CUT, '0);
      if (bus_address_active)
        bus_finish(bus_address_phase, BUS_CUT, '0);
      bus_data_active    = 1'b0;
      bus_address_active = 1'b0;
    end else if (bus_last_ready) begin
      if (bus_data_active)
        bus_finish(bus_data_phase, bus_last_resp ? BUS_ERROR : BUS_OKAY, bus_last_rdata);
      bus_data_active = 1'b0;
      if (bus_address_active) begin
        if (bus_address_phase.select && bus_address_phase.trans[1]) begin
          bus_data_phase                    = bus_address_phase;
          bus_data_active                   = 1'b1;
          bus_start_time[bus_data_phase.id]  = $realtime - HCLK_PERIOD / 2.0;
          bus_start_value[bus_data_phase.id] = counter_value(bus_data_phase.address);
          threshold_busy                     = flight.size() > 0;
        end else begin
          bus_finish(bus_address_phase, BUS_NONE, '0);
        end
        bus_address_active = 1'b0;
      end
    end

    // Address phase for the next edge
    hready_hold = 1'b0;
    if (!bus_address_active && hresetn && bus_queue.size() > 0
        && !(bus_queue[0].wait_cycles > 0 && bus_data_active)) begin
      bus_address_phase  = bus_queue.pop_front();
      bus_address_active = 1'b1;
    end
    if (bus_address_active && bus_address_phase.wait_cycles > 0 && !bus_data_active) begin
      hready_hold = 1'b1;
      bus_address_phase.wait_cycles--;
    end
    if (bus_address_active) begin
      hsel   = bus_address_phase.select;
      htrans = bus_address_phase.trans;
      haddr  = bus_address_phase.address;
      hwrite = bus_address_phase.write;
      hsize  = bus_address_phase.size;
    end else begin
      hsel   = random_word(RANDOM_BUS)[0];
      htrans = IDLE;
      haddr  = random_word(RANDOM_BUS)[11:0];
      hwrite = random_word(RANDOM_BUS)[0];
      hsize  = random_word(RANDOM_BUS)[2:0];
    end
    if (bus_data_active && bus_data_phase.write)
      hwdata = bus_data_phase.data;
    else
      hwdata = random_word(RANDOM_BUS);

    // hready itself settles only after this process yields.
    bus_last_ready = hreadyout && !hready_hold;
    bus_last_resp  = hresp;
    bus_last_rdata = hrdata;
  endfunction

  always @(negedge hclk)
    bus_engine();

  function automatic int bus_issue(input bit select, input logic [1:0] trans, input logic [11:0] address,
                                   input bit write, input logic [2:0] size, input logic [31:0] data,
                                   input int wait_cycles);
    bus_request_t request;
    request.id          = bus_next_id;
    request.select      = select;
    request.trans       = trans;
    request.address     = address;
    request.write       = write;
    request.size        = size;
    request.data        = data;
    request.wait_cycles = wait_cycles;
    bus_done[request.id]     = 1'b0;
    bus_is_write[request.id] = write;
    bus_next_id++;
    bus_queue.push_back(request);
    return request.id;
  endfunction

  task automatic bus_wait(input int id);
    int limit;
    limit = hcycle + 100 + 12 * (bus_queue.size() + 1);
    while (!bus_done[id] && hcycle < limit)
      @(negedge hclk);
    if (!bus_done[id])
      fail($sformatf("AHB transfer %0d did not complete", id));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output int response);
    int id;
    id = bus_issue(1'b1, NONSEQ, address, 1'b0, 3'b010, '0, 0);
    bus_wait(id);
    data     = bus_rdata[id];
    response = bus_response[id];
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output int response);
    int id;
    id = bus_issue(1'b1, NONSEQ, address, 1'b1, 3'b010, data, 0);
    bus_wait(id);
    response = bus_response[id];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    int          response;
    bus_read(address, data, response);
    if (response != BUS_OKAY)
      fail($sformatf("read of %s answered %0d, not OKAY", name, response));
    else if (data !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string name);
    int response;
    bus_write(address, data, response);
    if (response != BUS_OKAY)
      fail($sformatf("write of %s answered %0d, not OKAY", name, response));
  endtask

  // Counter read during traffic: the value lies between the model's counts at
  // the address phase and at completion.
  task automatic check_counter_live(input logic [11:0] address, input string name);
    int id;
    int value;
    id = bus_issue(1'b1, NONSEQ, address, 1'b0, 3'b010, '0, 0);
    bus_wait(id);
    if (bus_response[id] != BUS_OKAY) begin
      fail($sformatf("read of %s answered %0d, not OKAY", name, bus_response[id]));
    end else begin
      value = int'(bus_rdata[id]);
      if (value < bus_start_value[id] || value > bus_end_value[id])
        fail($sformatf("%s read %0d, model counted %0d to %0d", name, value,
                       bus_start_value[id], bus_end_value[id]));
    end
  endtask

  // Registers at a quiet time, against the model and the bench's own counts
  task automatic check_registers();
    if (int'(model_blocks) != predictions_since_reset)
      fail($sformatf("model counted %0d blocks, bench saw %0d", model_blocks, predictions_since_reset));
    expect_read(ID_OFFSET,        ID_VALUE,                    "ID");
    expect_read(STATUS_OFFSET,    {31'b0, model_ready},        "STATUS");
    expect_read(THRESHOLD_OFFSET, {18'b0, threshold},          "THRESHOLD");
    expect_read(BLOCKS_OFFSET,    model_blocks,                "BLOCKS");
    expect_read(TRAININGS_OFFSET, model_trainings,             "TRAININGS");
  endtask

  // ==========================================================================
  // AHB-Lite protocol monitor
  // ==========================================================================
  bit bus_checking    = 1'b0;
  bit monitor_phase   = 1'b0;
  bit monitor_write   = 1'b0;
  bit monitor_error   = 1'b0;
  int monitor_length  = 0;
  bit monitor_start   = 1'b0;
  bit monitor_ready   = 1'b1;
  bit monitor_next_write = 1'b0;

  function automatic void bus_monitor();
    if (!bus_checking)
      return;
    if ($isunknown({hreadyout, hresp, hrdata}))
      fail("X on hreadyout, hresp or hrdata");

    // State after the rising edge that has just passed
    if (!hresetn_at_edge) begin
      monitor_phase = 1'b0;
      monitor_error = 1'b0;
      if (!hreadyout || hresp || hrdata != 0)
        fail("AHB slave not idle in fabric reset");
    end else begin
      if (monitor_phase && monitor_ready)
        monitor_phase = 1'b0;
      if (monitor_start) begin
        monitor_phase  = 1'b1;
        monitor_write  = monitor_next_write;
        monitor_length = 0;
        monitor_error  = 1'b0;
      end

      // Response in this cycle
      if (!monitor_phase) begin
        if (!hreadyout || hresp)
          fail($sformatf("response hreadyout %0b hresp %0b with no transfer", hreadyout, hresp));
        if (hrdata != 0)
          fail("hrdata not 0 with no transfer");
      end else begin
        monitor_length++;
        if (monitor_length > 60)
          fail("AHB data phase longer than 60 cycles");
        case ({hresp, hreadyout})
          2'b10: begin
            if (monitor_error)
              fail("ERROR first cycle repeated");
            monitor_error = 1'b1;
          end
          2'b11: begin
            if (!monitor_error)
              fail("ERROR response of one cycle");
            monitor_error = 1'b0;
          end
          default: begin
            if (monitor_error)
              fail("ERROR first cycle not followed by the second");
          end
        endcase
        if (hrdata != 0 && !(hreadyout && !hresp && !monitor_write))
          fail("hrdata not 0 outside a completing read");
      end
    end

    // Transfer started at the next edge
    monitor_start      = hsel && htrans[1] && hready;
    monitor_next_write = hwrite;
    monitor_ready      = hreadyout;
    if (hready_hold && monitor_phase)
      fail("bench held hready low during a data phase of its own");
  endfunction

  always @(negedge hclk) begin
    #(SAMPLE_DELAY);
    bus_monitor();
  end

  // ==========================================================================
  // Run control
  // ==========================================================================
  bit bus_background_on   = 1'b0;
  bit bus_background_busy = 1'b0;

  task automatic bus_background();
    bus_background_busy = 1'b1;
    while (bus_background_on) begin
      case (random_range(RANDOM_BUS, 0, 3))
        0:       check_counter_live(BLOCKS_OFFSET, "BLOCKS");
        1:       check_counter_live(TRAININGS_OFFSET, "TRAININGS");
        2:       expect_read(ID_OFFSET, ID_VALUE, "ID");
        default: expect_read(STATUS_OFFSET, 32'h1, "STATUS");
      endcase
      wait_hcycles(random_range(RANDOM_BUS, 0, 6));
    end
    bus_background_busy = 1'b0;
  endtask

  task automatic start_bus_background();
    bus_background_on = 1'b1;
    fork
      bus_background();
    join_none
  endtask

  task automatic stop_bus_background();
    bus_background_on = 1'b0;
    while (bus_background_busy)
      @(negedge hclk);
  endtask

  // Both resets are applied from time 0. Nothing is judged until they have
  // acted, because a netlist starts from random state.
  task automatic startup_begin();
    rst_n       = 1'b0;
    hresetn     = 1'b0;
    hready_hold = 1'b0;
    threshold   = 14'(DEFAULT_THRESHOLD);
    hsel        = 1'b0;
    htrans      = IDLE;
    haddr       = '0;
    hwrite      = 1'b0;
    hsize       = 3'b010;
    hwdata      = '0;
    fetch_junk();
    update_junk();
    flush_traffic();
    reset_fall_cycle = 0;
    reset_fall_time  = 0.0;
    lenient_until    = 12;

    repeat (6) @(posedge clk);
    checking = 1'b1;
    repeat (2) @(posedge hclk);
    bus_checking = 1'b1;

    #(random_offset(RANDOM_RUN, 2.0, 12.0));
    fabric_reset_end();
    repeat (random_range(RANDOM_RUN, 4, 12)) @(posedge clk);
    #(random_offset(RANDOM_RUN, 0.1, clk_period - 0.1));
    core_reset_end();
  endtask

  task automatic startup();
    startup_begin();
    wait_ready();
  endtask

  task automatic finish_run();
    $display("bpu_tb: %0d blocks and %0d updates accepted, %0d trainings since the last core reset",
             blocks_accepted, updates_accepted, model_trainings);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", error_count);
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    random_seed(seed);
    hclk_phase  = 0.1 + random_offset(RANDOM_RUN, 0.0, HCLK_PERIOD - 0.2);
    watchdog_ns = 40000.0;
    $display("bpu_tb: test %s, seed %0d, clk %0.3f ns, hclk phase %0.3f ns",
             test_name, seed, clk_period, hclk_phase);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     run_workload();
      "saturation":   run_saturation();
      "training":     run_training();
      "slots":        run_slots();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      "tags":         run_tags();
      "stack":        run_stack();
      "random":       run_random();
      "registers":    run_registers();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic run_workload();
    real rate;
    build_program();
    startup();
    expect_write(THRESHOLD_OFFSET, DEFAULT_THRESHOLD, "THRESHOLD");
    check_registers();

    outcome_delay_min = 2;
    outcome_delay_max = 10;
    start_traffic(SOURCE_PROGRAM, 100, 1'b1);
    start_bus_background();
    wait_cycles(2);
    rate_open = 1'b1;
    wait_cycles(4000);

    // Trainings of the last updates must fall inside the window.
    update_stop = 1'b1;
    wait_cycles(4);
    rate_open   = 1'b0;
    update_stop = 1'b0;
    rate = real'(rate_accepted) / real'(rate_cycles - rate_trainings);
    $display("workload: %0d cycles, %0d blocks, %0d trainings, %0d updates",
             rate_cycles, rate_accepted, rate_trainings, updates_accepted);
    $display("FIGURE block_rate %0.4f", rate);
    if (no_tag_cycles != 0)
      fail($sformatf("fetch unit found no free tag in %0d cycles", no_tag_cycles));

    quiesce();
    stop_bus_background();
    check_registers();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  function automatic bit register_mapped(input logic [11:0] address);
    return address inside {ID_OFFSET, STATUS_OFFSET, THRESHOLD_OFFSET, BLOCKS_OFFSET, TRAININGS_OFFSET};
  endfunction

  function automatic logic [31:0] register_value(input logic [11:0] address, input logic [13:0] value);
    case (address)
      ID_OFFSET:        return ID_VALUE;
      STATUS_OFFSET:    return {31'b0, model_ready};
      THRESHOLD_OFFSET: return {18'b0, value};
      BLOCKS_OFFSET:    return model_blocks;
      default:          return model_trainings;
    endcase
  endfunction

  // Issues a list of transfers back to back and checks each answer in order,
  // with THRESHOLD followed through the writes that complete.
  logic [11:0] list_address [$];
  logic [2:0]  list_size    [$];
  bit          list_write   [$];
  logic [1:0]  list_trans   [$];
  bit          list_select  [$];

  task automatic list_add(input bit select, input logic [1:0] trans, input logic [11:0] address,
                          input bit write, input logic [2:0] size);
    list_select.push_back(select);
    list_trans.push_back(trans);
    list_address.push_back(address);
    list_write.push_back(write);
    list_size.push_back(size);
  endtask

  task automatic list_run();
    int          ids [$];
    logic [31:0] data [$];
    logic [13:0] value;
    bit          transfer;
    bit          okay;
    value = threshold;
    for (int i = 0; i < list_address.size(); i++) begin
      data.push_back(random_word(RANDOM_RUN));
      ids.push_back(bus_issue(list_select[i], list_trans[i], list_address[i], list_write[i],
                              list_size[i], data[i], 0));
    end
    bus_wait(ids[ids.size() - 1]);
    for (int i = 0; i < ids.size(); i++) begin
      bus_wait(ids[i]);
      transfer = list_select[i] && list_trans[i][1];
      okay     = register_mapped(list_address[i]) && list_size[i] == 3'b010
              && (!list_write[i] || list_address[i] == THRESHOLD_OFFSET);
      if (!transfer) begin
        if (bus_response[ids[i]] != BUS_NONE)
          fail("IDLE, BUSY or unselected cycle taken as a transfer");
      end else if (bus_response[ids[i]] != (okay ? BUS_OKAY : BUS_ERROR)) begin
        fail($sformatf("%s of 0x%03h size %0d answered %0d", list_write[i] ? "write" : "read",
                       list_address[i], list_size[i], bus_response[ids[i]]));
      end else if (okay && list_write[i]) begin
        value = data[i][13:0];
      end else if (okay && bus_rdata[ids[i]] !== register_value(list_address[i], value)) begin
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", list_address[i],
                       bus_rdata[ids[i]], register_value(list_address[i], value)));
      end
    end
    if (threshold !== value)
      fail("THRESHOLD copy out of step with the writes");
    list_address.delete();
    list_size.delete();
    list_write.delete();
    list_trans.delete();
    list_select.delete();
  endtask

  task automatic run_registers();
    logic [11:0] offsets [$];
    int          id;

    // Reads and writes during initialization
    build_program();
    startup_begin();
    wait_cycles(24);
    expect_read(STATUS_OFFSET,     32'h0,         "STATUS in initialization");
    expect_read(THRESHOLD_OFFSET,  32'h89,        "THRESHOLD reset value");
    expect_write(THRESHOLD_OFFSET, 32'hffff_c0de, "THRESHOLD");
    expect_read(THRESHOLD_OFFSET,  32'h0000_00de, "THRESHOLD in initialization");
    if (model_ready)
      fail("initialization ended before the register checks in it");
    expect_read(ID_OFFSET,         ID_VALUE,      "ID");
    expect_read(BLOCKS_OFFSET,     32'h0,         "BLOCKS reset value");
    wait_ready();
    check_registers();
    expect_write(THRESHOLD_OFFSET, DEFAULT_THRESHOLD, "THRESHOLD");

    // Every offset, size and direction, back to back
    offsets = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c,
                12'h020, 12'h100, 12'h804, 12'hffc, 12'h001, 12'h002, 12'h003, 12'h009,
                12'h00a, 12'h00b, 12'h408, 12'h208, 12'h048, 12'h00e};
    foreach (offsets[i])
      for (int size = 0; size < 8; size++)
        for (int write = 0; write < 2; write++) begin
          list_add(1'b1, random_chance(RANDOM_RUN, 50) ? NONSEQ : SEQ, offsets[i], write[0], 3'(size));
          if (write == 1 && offsets[i] == THRESHOLD_OFFSET)
            list_add(1'b1, NONSEQ, THRESHOLD_OFFSET, 1'b0, 3'b010);
        end
    list_run();

    // Cycles that carry no transfer
    expect_write(THRESHOLD_OFFSET, 32'h0000_1234, "THRESHOLD");
    list_add(1'b1, BUSY,   THRESHOLD_OFFSET, 1'b1, 3'b010);
    list_add(1'b1, IDLE,   THRESHOLD_OFFSET, 1'b1, 3'b010);
    list_add(1'b0, NONSEQ, THRESHOLD_OFFSET, 1'b1, 3'b010);
    list_add(1'b0, SEQ,    THRESHOLD_OFFSET, 1'b1, 3'b010);
    list_add(1'b1, NONSEQ, THRESHOLD_OFFSET, 1'b0, 3'b010);
    list_add(1'b1, BUSY,   ID_OFFSET,        1'b0, 3'b010);
    list_add(1'b1, IDLE,   ID_OFFSET,        1'b0, 3'b010);
    list_run();

    // Address phase held by another slave's wait state
    id = bus_issue(1'b1, NONSEQ, THRESHOLD_OFFSET, 1'b1, 3'b010, 32'h0000_2345, 3);
    bus_wait(id);
    if (bus_response[id] != BUS_OKAY)
      fail("write after a held address phase not OKAY");
    expect_read(THRESHOLD_OFFSET, 32'h0000_2345, "THRESHOLD after a held address phase");
    id = bus_issue(1'b1, NONSEQ, ID_OFFSET, 1'b0, 3'b010, '0, 2);
    bus_wait(id);
    if (bus_response[id] != BUS_OKAY || bus_rdata[id] !== ID_VALUE)
      fail("read after a held address phase wrong");

    // Mixed back-to-back sequence
    for (int i = 0; i < 40; i++) begin
      case (random_range(RANDOM_RUN, 0, 5))
        0:       list_add(1'b1, NONSEQ, THRESHOLD_OFFSET, 1'b1, 3'b010);
        1:       list_add(1'b1, NONSEQ, THRESHOLD_OFFSET, 1'b0, 3'b010);
        2:       list_add(1'b1, NONSEQ, offsets[random_range(RANDOM_RUN, 0, 4)], 1'b0, 3'b010);
        3:       list_add(1'b1, NONSEQ, offsets[random_range(RANDOM_RUN, 0, offsets.size() - 1)],
                          random_word(RANDOM_RUN)[0], 3'(random_range(RANDOM_RUN, 0, 7)));
        4:       list_add(random_word(RANDOM_RUN)[0], IDLE, THRESHOLD_OFFSET, 1'b1, 3'b010);
        default: list_add(1'b1, BUSY, THRESHOLD_OFFSET, 1'b1, 3'b010);
      endcase
    end
    list_run();
    expect_write(THRESHOLD_OFFSET, DEFAULT_THRESHOLD, "THRESHOLD");

    // Counters after traffic
    start_traffic(SOURCE_RANDOM, 80, 1'b1);
    wait_cycles(300);
    quiesce();
    check_registers();
    if (model_blocks == 0 || model_trainings == 0)
      fail("traffic left BLOCKS or TRAININGS at 0");

    // Reset values after a core reset
    expect_write(THRESHOLD_OFFSET, 32'h0000_0321, "THRESHOLD");
    core_reset(CORE_RESET_CYCLES * clk_period + 5.0);
    wait_cycles(30);
    expect_read(THRESHOLD_OFFSET, 32'h89, "THRESHOLD after a core reset");
    expect_read(BLOCKS_OFFSET,    32'h0,  "BLOCKS after a core reset");
    expect_read(TRAININGS_OFFSET, 32'h0,  "TRAININGS after a core reset");
    expect_read(STATUS_OFFSET,    32'h0,  "STATUS after a core reset");
    wait_ready();
    check_registers();
  endtask

  // ==========================================================================
  // Directed tasks
  // ==========================================================================
  int directed_tag = 0;
  bit bias_used [256];

  function automatic int next_tag();
    directed_tag = (directed_tag + 1) % TAGS;
    return directed_tag;
  endfunction

  // Directed blocks take addresses whose bias index no other directed block
  // uses, so that their bias states start at 00.
  function automatic logic [42:0] fresh_address();
    logic [42:0] address;
    do
      address = random_address(RANDOM_RUN);
    while (bias_used[bias_index(address)]);
    bias_used[bias_index(address)] = 1'b1;
    return address;
  endfunction

  // Members of a bias group share a bias index, and so their bias states and
  // bias weights. Byte 0 of the block address is chosen to reach the index.
  function automatic logic [42:0] group_address(input logic [7:0] index);
    logic [42:0] address;
    logic [37:0] b;
    address       = random_address(RANDOM_RUN);
    b             = address[42:5];
    b[7:0]        = index ^ b[15:8] ^ b[23:16] ^ b[31:24] ^ {2'b00, b[37:32]};
    address[42:5] = b;
    return address;
  endfunction

  function automatic bit in_stack(input stack_t view, input logic [11:0] hash);
    for (int i = 0; i < DEPTH; i++)
      if (entry_hash(view[i]) == hash)
        return 1'b1;
    return 1'b0;
  endfunction

  // Push without the deduplicating compare
  function automatic stack_t shift_in(input stack_t view, input logic [12:0] entry);
    stack_t result;
    result[0] = entry;
    for (int i = 1; i < DEPTH; i++)
      result[i] = view[i-1];
    return result;
  endfunction

  // Every weight that a block reads for slot over view is 0.
  function automatic bit rows_clear(input logic [42:0] address, input int slot, input stack_t view);
    for (int p = 0; p < DEPTH; p++)
      if (u_model.weight(p, int'(row_index(address, p, entry_hash(view[p]))), slot) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Blocks in consecutive cycles, one tag each, then every prediction
  logic [42:0] batch_address [$];
  logic [7:0]  batch_mask    [$];
  int          batch_tag     [$];

  task automatic predict_batch();
    int edge_number;
    batch_tag.delete();
    foreach (batch_address[i]) begin
      batch_tag.push_back(next_tag());
      fetch_block(batch_address[i], batch_mask[i], batch_tag[i], edge_number);
    end
    foreach (batch_tag[i])
      wait_prediction(batch_tag[i]);
    batch_address.delete();
    batch_mask.delete();
  endtask

  // Predicts a fresh block once and sets the bias state of every slot in mask
  // to 11 with one taken and one not-taken outcome.
  task automatic make_perceptron(input logic [42:0] address, input logic [7:0] mask);
    logic [7:0] prediction;
    int         t;
    int         edge_number;
    t = next_tag();
    predict(address, mask, t, prediction);
    if (prediction != 0)
      fail($sformatf("fresh block predicted 0x%0h, not 0", prediction));
    for (int k = 0; k < 8; k++)
      if (mask[k]) begin
        send_update(t, k, 1'b1, 1'b1, edge_number);
        send_update(t, k, 1'b0, 1'b0, edge_number);
      end
    wait_cycles(4);
  endtask

  task automatic check_entry_layout(input logic [42:0] address, input int slot, input logic taken);
    logic [12:0] expected;
    expected = {taken, branch_hash(address, slot)};
    if (u_model.stack_entry(0) !== expected)
      fail($sformatf("stack entry 0 is 0x%04h, expected {taken, hash} 0x%04h",
                     u_model.stack_entry(0), expected));
  endtask

  task automatic set_threshold(input int value);
    expect_write(THRESHOLD_OFFSET, 32'(value), "THRESHOLD");
    wait_cycles(2);
  endtask

  // Sends count updates back to back, upd_valid held high.
  task automatic update_burst(input int t, input int slot, input logic taken, input logic mispredict,
                              input int count);
    int edge_number;
    for (int i = 0; i < count; i++)
      send_update(t, slot, taken, mispredict, edge_number);
  endtask

  // Every weight the block read for slot sits at the extreme that training
  // towards outcome reaches.
  function automatic void check_extremes(input logic [42:0] address, input int slot, input stack_t view,
                                         input logic outcome, input string step);
    int weight;
    int expected;
    int partial [4];
    for (int s = 0; s < 4; s++)
      partial[s] = 0;
    for (int p = 0; p < DEPTH; p++) begin
      weight   = int'(u_model.weight(p, int'(row_index(address, p, entry_hash(view[p]))), slot));
      expected = (entry_taken(view[p]) == outcome) ? WEIGHT_LIMIT : -WEIGHT_LIMIT;
      if (weight != expected)
        fail($sformatf("%s: weight of position %0d is %0d, expected %0d", step, p, weight, expected));
      partial[p / POSITIONS] += entry_taken(view[p]) ? weight : -weight;
    end
    weight = int'(u_model.bias_weight(int'(bias_index(address)), slot));
    if (weight != (outcome ? WEIGHT_LIMIT : -WEIGHT_LIMIT))
      fail($sformatf("%s: bias weight is %0d", step, weight));
    for (int s = 0; s < 4; s++)
      if (partial[s] != (outcome ? WEIGHT_LIMIT * POSITIONS : -WEIGHT_LIMIT * POSITIONS))
        fail($sformatf("%s: slice %0d sum is %0d", step, s, partial[s]));
  endfunction

  // Predicts a block and checks its direction against the sum of the model's
  // weights over the stack it sees.
  task automatic predict_checked(input logic [42:0] address, input int slot, output int t,
                                 output int sum, output logic [7:0] prediction);
    stack_t view;
    view = model_stack();
    sum  = perceptron_sum(address, slot, view);
    t    = next_tag();
    predict(address, 8'(1 << slot), t, prediction);
    if (prediction[slot] != (sum >= 0))
      fail($sformatf("slot %0d predicted %0b with sum %0d", slot, prediction[slot], sum));
  endtask

  // ==========================================================================
  // Saturation
  // ==========================================================================
  task automatic run_saturation();
    logic [42:0] address;
    logic [7:0]  prediction;
    stack_t      view;
    int          t;
    int          sum;
    int          dips;
    int          expected_dips;

    startup();
    address = fresh_address();
    make_perceptron(address, 8'h01);
    dips          = ready_low_count;
    expected_dips = 0;

    // First perceptron prediction pushes the block
    predict_checked(address, 0, t, sum, prediction);
    wait_cycles(4);
    check_entry_layout(address, 0, prediction[0]);

    // Train the block that sees itself on top up to +127 and -127
    view = model_stack();
    predict_checked(address, 0, t, sum, prediction);
    update_burst(t, 0, 1'b1, !prediction[0], 130);
    expected_dips += 130;
    wait_cycles(10);
    check_extremes(address, 0, view, 1'b1, "training to taken");
    predict_checked(address, 0, t, sum, prediction);
    if (sum != MAX_SUM || prediction != 8'h01)
      fail($sformatf("top sum %0d, prediction 0x%0h", sum, prediction));

    // Trainings at the extreme keep it
    set_threshold(MAX_THRESHOLD);
    predict_checked(address, 0, t, sum, prediction);
    update_burst(t, 0, 1'b1, 1'b0, 6);
    expected_dips += 6;
    wait_cycles(10);
    check_extremes(address, 0, view, 1'b1, "training past +127");
    predict_checked(address, 0, t, sum, prediction);
    if (sum != MAX_SUM || prediction != 8'h01)
      fail($sformatf("sum %0d after training past the top", sum));

    // Train the same rows down to the other extreme
    update_burst(t, 0, 1'b0, 1'b1, 256);
    expected_dips += 256;
    wait_cycles(10);
    check_extremes(address, 0, view, 1'b0, "training to not taken");
    predict_checked(address, 0, t, sum, prediction);
    if (sum != -MAX_SUM || prediction != 8'h00)
      fail($sformatf("bottom sum %0d, prediction 0x%0h", sum, prediction));
    wait_cycles(4);
    check_entry_layout(address, 0, 1'b0);

    // The stack now holds the block as not taken, so its position-0 weight
    // is trained once more to the bottom.
    view = model_stack();
    predict_checked(address, 0, t, sum, prediction);
    update_burst(t, 0, 1'b0, prediction[0], 260);
    expected_dips += 260;
    wait_cycles(10);
    check_extremes(address, 0, view, 1'b0, "training with the stack entry not taken");
    predict_checked(address, 0, t, sum, prediction);
    if (sum != -MAX_SUM || prediction != 8'h00)
      fail($sformatf("bottom sum %0d with the entry not taken", sum));
    update_burst(t, 0, 1'b0, 1'b0, 4);
    expected_dips += 4;
    wait_cycles(10);
    check_extremes(address, 0, view, 1'b0, "training past -127");

    if (ready_low_count - dips != expected_dips)
      fail($sformatf("fetch_ready fell in %0d cycles for %0d trainings", ready_low_count - dips,
                     expected_dips));
    set_threshold(DEFAULT_THRESHOLD);
    check_registers();
  endtask

  // ==========================================================================
  // Back-to-back training
  // ==========================================================================
  int     expected_weight [int];
  int     expected_bias   [int];
  stack_t train_view      [TAGS];
  int     train_slot      [TAGS];

  function automatic int expected_weight_of(input int key, input int position, input int row, input int slot);
    if (!expected_weight.exists(key))
      expected_weight[key] = int'(u_model.weight(position, row, slot));
    return expected_weight[key];
  endfunction

  // Steps the bench's own copy of the weights for one training.
  function automatic void step_expected(input logic [42:0] address, input stack_t view, input int slot,
                                        input logic taken);
    int row;
    int key;
    int index;
    for (int p = 0; p < DEPTH; p++) begin
      row = int'(row_index(address, p, entry_hash(view[p])));
      key = weight_key(p, row, slot);
      expected_weight[key] = saturate(expected_weight_of(key, p, row, slot)
                                      + ((entry_taken(view[p]) == taken) ? 1 : -1));
    end
    index = int'(bias_index(address)) * 8 + slot;
    if (!expected_bias.exists(index))
      expected_bias[index] = int'(u_model.bias_weight(int'(bias_index(address)), slot));
    expected_bias[index] = saturate(expected_bias[index] + (taken ? 1 : -1));
  endfunction

  function automatic void compare_expected(input string step);
    int position;
    int row;
    int slot;
    int errors;
    errors = 0;
    foreach (expected_weight[key]) begin
      slot     = key % 8;
      row      = (key / 8) % 128;
      position = key / 1024;
      if (int'(u_model.weight(position, row, slot)) != expected_weight[key]) begin
        if (errors < 4)
          fail($sformatf("%s: weight %0d/%0d/%0d is %0d, expected %0d", step, position, row, slot,
                         u_model.weight(position, row, slot), expected_weight[key]));
        errors++;
      end
    end
    foreach (expected_bias[index])
      if (int'(u_model.bias_weight(index / 8, index % 8)) != expected_bias[index]) begin
        if (errors < 4)
          fail($sformatf("%s: bias weight %0d/%0d is %0d, expected %0d", step, index / 8, index % 8,
                         u_model.bias_weight(index / 8, index % 8), expected_bias[index]));
        errors++;
      end
  endfunction

  task automatic run_training();
    logic [42:0] address;
    logic [7:0]  prediction;
    stack_t      view;
    int          tags [4];
    int          order [$];
    int          t;
    int          edge_number;
    int          pick;
    int          sum;
    int          dips;
    int          sent;
    logic        taken;

    startup();
    address = fresh_address();
    make_perceptron(address, 8'h03);
    set_threshold(MAX_THRESHOLD);
    dips = ready_low_count;
    sent = 0;

    for (int round = 0; round < 4; round++) begin
      // Four blocks in consecutive cycles see one stack, two per slot.
      view = model_stack();
      for (int i = 0; i < 4; i++) begin
        tags[i]             = next_tag();
        train_view[tags[i]] = view;
        train_slot[tags[i]] = i % 2;
        fetch_block(address, 8'(1 << (i % 2)), tags[i], edge_number);
      end
      for (int i = 0; i < 4; i++)
        wait_prediction(tags[i]);
      for (int i = 0; i < 4; i++) begin
        sum = perceptron_sum(address, i % 2, view);
        if (tag_prediction[tags[i]] != ((sum >= 0) ? 8'(1 << (i % 2)) : 8'h00))
          fail($sformatf("round %0d block %0d predicted 0x%0h with sum %0d", round, i,
                         tag_prediction[tags[i]], sum));
      end

      // Runs of one tag, pairs one and two apart, and the other slot of the
      // same rows, all with upd_valid held high.
      order.delete();
      pick = 0;
      for (int i = 0; i < 120; i++) begin
        case (random_range(RANDOM_RUN, 0, 9))
          0, 1, 2: ;
          3, 4:    pick = (pick + 2) % 4;
          5, 6:    pick = pick ^ 1;
          7:       pick = (order.size() >= 2) ? order[order.size() - 2] : pick;
          default: pick = random_range(RANDOM_RUN, 0, 3);
        endcase
        order.push_back(pick);
      end
      foreach (order[i]) begin
        t     = tags[order[i]];
        taken = random_word(RANDOM_RUN)[0];
        step_expected(address, train_view[t], train_slot[t], taken);
        send_update(t, train_slot[t], taken, taken != tag_prediction[t][train_slot[t]], edge_number);
        sent++;
      end
      wait_cycles(10);
      compare_expected($sformatf("round %0d", round));
      if (ready_low_count - dips != sent)
        fail($sformatf("fetch_ready fell in %0d cycles for %0d trainings", ready_low_count - dips, sent));

      // Predictions that follow read the stepped weights.
      for (int slot = 0; slot < 2; slot++)
        predict_checked(address, slot, t, sum, prediction);
    end

    set_threshold(DEFAULT_THRESHOLD);
    check_registers();
  endtask

  // ==========================================================================
  // Slots
  // ==========================================================================
  // Block A has all eight slots in state 11 and is predicted with slot 7 as
  // well as the slot under test. Every sum is kept negative, so slot 7 is
  // executed and pushes its entry, already on top, again unchanged. Every
  // prediction and training of A then uses one view, and so one row per
  // position for all eight slots. A bias twin of A sets each bias weight to
  // -1, which puts the sum of a slot at (DEPTH + 1) x net - 1, where net is
  // its taken trainings less its not-taken ones.
  localparam int SLOT_ROUNDS = 3;
  localparam int SLOT_STEPS  = 14;

  logic [42:0] slot_address;
  stack_t      slot_view;
  int          slot_tags [8];

  function automatic logic [7:0] slot_mask(input int slot);
    return 8'h80 | 8'(1 << slot);
  endfunction

  // Checks the sum of each slot exactly, THRESHOLD first one below its size
  // and then at it. The second pass trains every slot once towards not taken
  // and leaves slot_tags with the low-margin mark set.
  task automatic check_slots(input int net);
    int expected;
    int sum;
    int dips;
    int edge_number;

    expected = (DEPTH + 1) * net - 1;
    for (int k = 0; k < 8; k++) begin
      sum = perceptron_sum(slot_address, k, slot_view);
      if (sum != expected)
        fail($sformatf("model sum of slot %0d is %0d, expected %0d", k, sum, expected));
    end

    for (int pass = 0; pass < 2; pass++) begin
      set_threshold(-expected - 1 + pass);
      dips = ready_low_count;
      for (int k = 0; k < 8; k++) begin
        slot_tags[k] = next_tag();
        fetch_block(slot_address, slot_mask(k), slot_tags[k], edge_number);
      end
      for (int k = 0; k < 8; k++) begin
        wait_prediction(slot_tags[k]);
        if (tag_prediction[slot_tags[k]] != 0)
          fail($sformatf("slot %0d with sum %0d predicted 0x%0h", k, expected,
                         tag_prediction[slot_tags[k]]));
      end
      for (int k = 0; k < 8; k++)
        send_update(slot_tags[k], k, 1'b0, 1'b0, edge_number);
      wait_cycles(8);
      if (ready_low_count - dips != 8 * pass)
        fail($sformatf("%0d of 8 slots trained at THRESHOLD %0d with sums of %0d",
                       ready_low_count - dips, -expected - 1 + pass, expected));
    end
    if (model_stack() != slot_view)
      fail("stack changed under the slot checks");
  endtask

  // Every ordered pair of slots in consecutive cycles, with each slot's
  // outcomes shuffled and two more taken than not taken
  task automatic train_slots(input int round);
    bit outcome [8][SLOT_STEPS];
    int used    [8];
    int order   [$];
    int pick;
    int k;
    int dips;
    int edge_number;
    bit swap;

    for (int d = 1; d < 8; d++)
      for (int j = 0; j < 8; j++) begin
        order.push_back(j);
        order.push_back((j + 1 + (d + round) % 7) % 8);
      end
    for (int slot = 0; slot < 8; slot++) begin
      for (int i = 0; i < SLOT_STEPS; i++)
        outcome[slot][i] = i < SLOT_STEPS / 2 + 1;
      for (int i = SLOT_STEPS - 1; i > 0; i--) begin
        pick                = random_range(RANDOM_RUN, 0, i);
        swap                = outcome[slot][i];
        outcome[slot][i]    = outcome[slot][pick];
        outcome[slot][pick] = swap;
      end
      used[slot] = 0;
    end

    dips = ready_low_count;
    foreach (order[i]) begin
      k = order[i];
      send_update(slot_tags[k], k, outcome[k][used[k]], outcome[k][used[k]], edge_number);
      used[k]++;
    end
    wait_cycles(8);
    if (ready_low_count - dips != order.size())
      fail($sformatf("fetch_ready fell in %0d cycles for %0d trainings", ready_low_count - dips,
                     order.size()));
  endtask

  task automatic run_slots();
    logic [42:0] twin;
    logic [42:0] address;
    logic [7:0]  own_index;
    logic [7:0]  group_index;
    logic [11:0] hashes [8];
    stack_t      stack;
    bit          hash_used [4096];
    int          slot;
    int          edge_number;
    int          taken_entries;
    bit          found;

    startup();

    // Bias twin of A
    own_index = bias_index(fresh_address());
    twin      = group_address(own_index);
    make_perceptron(twin, 8'hff);
    for (int k = 0; k < 8; k++) begin
      batch_address.push_back(twin);
      batch_mask.push_back(8'(1 << k));
      hash_used[branch_hash(twin, k)] = 1'b1;
    end
    predict_batch();
    for (int k = 0; k < 8; k++)
      send_update(batch_tag[k], k, 1'b0, tag_prediction[batch_tag[k]][k], edge_number);
    wait_cycles(8);
    for (int k = 0; k < 8; k++)
      if (u_model.bias_weight(int'(own_index), k) != -8'sd1)
        fail($sformatf("bias weight of slot %0d is %0d after the twin's training", k,
                       u_model.bias_weight(int'(own_index), k)));

    // Stack of distinct entries. Blocks of the twin's group predict not
    // taken, those of a second group taken.
    group_index = bias_index(fresh_address());
    make_perceptron(group_address(group_index), 8'hff);
    hash_used[0] = 1'b1;
    for (int i = 0; i < DEPTH + 8; i++) begin
      do begin
        address = group_address(i[0] ? group_index : own_index);
        slot    = random_range(RANDOM_RUN, 0, 7);
      end while (hash_used[branch_hash(address, slot)]);
      hash_used[branch_hash(address, slot)] = 1'b1;
      batch_address.push_back(address);
      batch_mask.push_back(8'(1 << slot));
    end
    predict_batch();
    wait_cycles(4);
    stack         = model_stack();
    taken_entries = 0;
    for (int i = 0; i < DEPTH; i++) begin
      taken_entries += int'(entry_taken(stack[i]));
      if (entry_hash(stack[i]) == 0)
        fail($sformatf("stack entry %0d still clear", i));
    end
    if (taken_entries < DEPTH / 4 || taken_entries > 3 * DEPTH / 4)
      fail($sformatf("%0d of %0d stack entries taken", taken_entries, DEPTH));

    // Block A, with eight new hashes and clear rows over both views it sees
    found = 1'b0;
    for (int attempt = 0; attempt < 20000 && !found; attempt++) begin
      address = group_address(own_index);
      found   = 1'b1;
      for (int k = 0; k < 8; k++) begin
        hashes[k] = branch_hash(address, k);
        if (hash_used[hashes[k]])
          found = 1'b0;
        for (int j = 0; j < k; j++)
          if (hashes[j] == hashes[k])
            found = 1'b0;
      end
      if (found) begin
        slot_view = push_entry(stack, {1'b0, hashes[7]});
        found     = rows_clear(address, 7, stack);
        for (int k = 0; k < 8 && found; k++)
          found = rows_clear(address, k, slot_view);
      end
    end
    if (!found)
      fail("no block found with clear rows");
    slot_address = address;
    batch_address.push_back(slot_address);
    batch_mask.push_back(8'h80);
    predict_batch();
    wait_cycles(4);
    if (tag_prediction[batch_tag[0]] != 0 || model_stack() != slot_view)
      fail("slot 7 of A did not take the top of the stack as not taken");

    for (int round = 0; round < SLOT_ROUNDS; round++) begin
      check_slots(0);
      check_slots(-1);
      train_slots(round);
    end
    check_slots(0);

    set_threshold(DEFAULT_THRESHOLD);
    check_registers();
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================
  int stream_ids [$];
  bit stream_on   = 1'b0;
  bit stream_busy = 1'b0;

  // Reads of ID back to back, with writes of THRESHOLD at its default mixed in
  task automatic bus_stream();
    int id;
    stream_busy = 1'b1;
    while (stream_on) begin
      while (bus_queue.size() > 0)
        @(negedge hclk);
      if (random_chance(RANDOM_BUS, 25))
        id = bus_issue(1'b1, NONSEQ, THRESHOLD_OFFSET, 1'b1, 3'b010, DEFAULT_THRESHOLD, 0);
      else
        id = bus_issue(1'b1, NONSEQ, ID_OFFSET, 1'b0, 3'b010, '0, 0);
      stream_ids.push_back(id);
      @(negedge hclk);
    end
    stream_busy = 1'b0;
  endtask

  task automatic start_stream();
    stream_ids.delete();
    stream_on = 1'b1;
    fork
      bus_stream();
    join_none
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    while (stream_busy)
      @(negedge hclk);
    foreach (stream_ids[i])
      bus_wait(stream_ids[i]);
  endtask

  // The hclk side sees the core reset begin and end within four edges of each
  // clock after rst_n changes.
  function automatic real core_reset_seen_ns();
    return 4.0 * clk_period + 4.0 * HCLK_PERIOD;
  endfunction

  function automatic void check_stream(input real fall_time, input real rise_time);
    int  errors;
    bit  recovered;
    int  id;
    real start;
    errors    = 0;
    recovered = 1'b0;
    foreach (stream_ids[i]) begin
      id    = stream_ids[i];
      start = bus_start_time[id];
      if (bus_response[id] == BUS_ERROR)
        errors++;
      if (bus_response[id] == BUS_OKAY && !bus_is_write[id] && bus_rdata[id] !== ID_VALUE)
        fail($sformatf("ID read 0x%08h around a core reset", bus_rdata[id]));
      if (bus_response[id] != BUS_ERROR && start >= fall_time + core_reset_seen_ns() && start <= rise_time)
        fail($sformatf("transfer at %0.3f ns inside the core reset answered %0d", start, bus_response[id]));
      if (bus_response[id] != BUS_OKAY && start >= rise_time + core_reset_seen_ns())
        fail($sformatf("transfer at %0.3f ns after the core reset answered %0d", start, bus_response[id]));
      if (recovered && bus_response[id] != BUS_OKAY)
        fail($sformatf("transfer at %0.3f ns answered %0d after one had completed", start, bus_response[id]));
      if (start > rise_time && bus_response[id] == BUS_OKAY)
        recovered = 1'b1;
    end
    if (errors == 0)
      fail("no ERROR response during the core reset");
    if (!recovered)
      fail("no transfer completed after the core reset");
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // Reads back through block P every table row that its trainings write,
  // after a core reset. The bias state must be 00, so P predicts not taken,
  // then taken after one taken outcome without training on the next one.
  // The sum over the clear stack must be 0, so P predicts taken and, at
  // THRESHOLD 0, trains on an outcome that was predicted. The last tag is
  // returned with that low-margin mark set.
  task automatic check_clear(input logic [42:0] address, output int t);
    logic [7:0] prediction;
    int         edge_number;
    int         dips;

    set_threshold(0);
    dips = ready_low_count;
    t    = next_tag();
    predict(address, 8'h01, t, prediction);
    if (prediction != 8'h00)
      fail($sformatf("block predicted 0x%0h after the core reset, not 0", prediction));
    send_update(t, 0, 1'b1, 1'b1, edge_number);
    wait_cycles(2);
    t = next_tag();
    predict(address, 8'h01, t, prediction);
    if (prediction != 8'h01)
      fail($sformatf("block seen taken once predicted 0x%0h", prediction));
    send_update(t, 0, 1'b0, 1'b1, edge_number);
    wait_cycles(4);
    if (ready_low_count != dips)
      fail("bias state of the block not 00 after the core reset");

    if (model_stack() != '0 || perceptron_sum(address, 0, '0) != 0)
      fail("model tables not clear after the core reset");
    t = next_tag();
    predict(address, 8'h01, t, prediction);
    if (prediction != 8'h01)
      fail($sformatf("block with clear weights predicted 0x%0h", prediction));
    send_update(t, 0, 1'b1, 1'b0, edge_number);
    wait_cycles(4);
    if (ready_low_count != dips + 1)
      fail("weights of the block not 0 after the core reset");
  endtask

  // A training is accepted at edge u and rst_n falls just after edge
  // u + offset. The synchronizer adds two or three edges, so the offsets
  // start the core reset in every cycle from before the acceptance to after
  // the write.
  task automatic reset_during_training();
    logic [42:0] address;
    logic [7:0]  index;
    int          t;
    int          edge_number;
    int          training_edge;

    // A bias index below 16 puts the bias-weight row among the first rows
    // that the init sequencer clears.
    do
      index = 8'(random_range(RANDOM_RUN, 0, 15));
    while (bias_used[index]);
    bias_used[index] = 1'b1;
    address          = group_address(index);

    for (int offset = -3; offset <= 9; offset++) begin
      check_clear(address, t);
      for (int i = 0; i < 3; i++)
        send_update(t, 0, 1'b1, 1'b0, edge_number);
      wait_cycles(8);

      training_edge = cycle + 4;
      reset_delay   = 0.3;
      fork
        begin
          while (cycle < training_edge - 1)
            @(negedge clk);
          upd_valid      = 1'b1;
          upd_tag        = 6'(t);
          upd_slot       = 3'd0;
          upd_taken      = 1'b1;
          upd_mispredict = 1'b0;
          @(negedge clk);
          update_junk();
        end
        begin
          while (cycle < training_edge + offset - 1)
            @(negedge clk);
          core_reset(CORE_RESET_CYCLES * clk_period + 2.0);
        end
      join
      reset_delay = -1.0;
      wait_ready();
    end
    check_clear(address, t);
    set_threshold(DEFAULT_THRESHOLD);
  endtask

  task automatic run_core_reset();
    real fall_time;
    build_program();
    startup();
    reset_during_training();

    fresh_percent = 50;
    start_traffic(SOURCE_RANDOM, 100, 1'b1);

    for (int rep = 0; rep < 3; rep++) begin
      wait_cycles(random_range(RANDOM_RUN, 40, 160));
      start_stream();
      wait_hcycles(random_range(RANDOM_RUN, 0, 7));

      core_reset(CORE_RESET_CYCLES * clk_period);
      fall_time = reset_fall_time;

      // An update and a block wait at the ports for the end of initialization.
      // The update may name the block's tag, and is dropped either way.
      branch_unit_on = 1'b0;
      upd_valid      = 1'b1;
      upd_tag        = random_word(RANDOM_UPDATE)[5:0];
      upd_outcome    = 1'b0;
      upd_waived     = 1'b1;
      fetch_at_ready  = 1'b1;
      update_at_ready = 1'b1;
      wait_ready();
      fetch_at_ready  = 1'b0;
      update_at_ready = 1'b0;
      update_junk();
      update_offered = 1'b0;
      branch_unit_on = 1'b1;

      wait_cycles(40);
      stop_stream();
      check_stream(fall_time, reset_rise_time);
    end

    quiesce();
    check_registers();
  endtask

  // ==========================================================================
  // Fabric reset
  // ==========================================================================
  // THRESHOLD values of the cut writes, both above the largest sum, so that
  // a write taken at any edge leaves every low-margin mark at 1
  localparam logic [13:0] CUT_LOW  = 14'h2aaa;
  localparam logic [13:0] CUT_HIGH = 14'h3555;

  // Cuts one transfer with a fabric reset that starts in the given cycle of
  // it, either mid-cycle or just before the edge that ends the cycle, and
  // checks the access made in the first cycle after hresetn rises.
  task automatic cut_transfer(input bit write, input int position, input bit before_edge);
    logic [13:0] old_value;
    logic [13:0] new_value;
    int          id;
    int          next;
    real         release_time;

    // Issue away from the falling edge, where the master picks up requests,
    // so that the address-phase cycle is known.
    do begin
      @(negedge hclk);
      #(0.02);
    end while (bus_queue.size() > 0 || bus_address_active || bus_data_active);
    old_value = threshold;
    new_value = (old_value == CUT_LOW) ? CUT_HIGH : CUT_LOW;
    if (write)
      id = bus_issue(1'b1, NONSEQ, THRESHOLD_OFFSET, 1'b1, 3'b010, 32'(new_value), 0);
    else
      id = bus_issue(1'b1, NONSEQ, ID_OFFSET, 1'b0, 3'b010, '0, 0);
    do begin
      @(negedge hclk);
      #(0.02);
    end while (!(bus_address_active && bus_address_phase.id == id));

    repeat (position) @(negedge hclk);
    #(0.02);
    if (before_edge)
      #(HCLK_PERIOD / 2.0 - 0.05);
    fabric_reset_begin();
    #(FABRIC_RESET_NS - 0.1);
    fabric_reset_end();
    release_time = $realtime;
    next = bus_issue(1'b1, NONSEQ, THRESHOLD_OFFSET, 1'b0, 3'b010, '0, 0);
    bus_wait(next);

    if (bus_response[id] == BUS_ERROR)
      fail("transfer cut by a fabric reset answered ERROR");
    if (bus_response[id] == BUS_OKAY && !write && bus_rdata[id] !== ID_VALUE)
      fail("ID read before a fabric reset wrong");
    if (bus_response[next] != BUS_OKAY) begin
      fail($sformatf("access after a fabric reset answered %0d", bus_response[next]));
    end else begin
      if (bus_start_time[next] > release_time + HCLK_PERIOD)
        fail("access after a fabric reset not taken at the first edge");
      if (write) begin
        if (bus_rdata[next] != {18'b0, old_value} && bus_rdata[next] != {18'b0, new_value})
          fail($sformatf("THRESHOLD 0x%08h after a cut write of 0x%04h over 0x%04h", bus_rdata[next],
                         new_value, old_value));
        if (bus_response[id] == BUS_OKAY && bus_rdata[next] != {18'b0, new_value})
          fail("completed THRESHOLD write lost");
        take_threshold(bus_rdata[next][13:0], 1'b1);
      end else if (bus_rdata[next] != {18'b0, threshold}) begin
        fail($sformatf("THRESHOLD read 0x%08h after a cut read of ID", bus_rdata[next]));
      end
    end
  endtask

  task automatic run_fabric_reset();
    build_program();
    startup();
    if (!margin_equivalent(CUT_LOW, CUT_HIGH))
      fail("THRESHOLD values of the cut writes below the largest sum");
    set_threshold(CUT_LOW);
    fresh_percent = 100;
    start_traffic(SOURCE_RANDOM, 70, 1'b1);

    for (int write = 1; write >= 0; write--)
      for (int before_edge = 0; before_edge < 2; before_edge++)
        for (int position = 0; position < 10; position++)
          cut_transfer(write[0], position, before_edge[0]);

    quiesce();
    check_registers();
    if (!fabric_reset_seen)
      fail("no fabric reset applied");
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================
  task automatic run_both_resets();
    real offset;
    real core_low;
    real fabric_low;
    int  id;
    bit  okay;

    build_program();
    startup();
    fresh_percent = 100;
    start_traffic(SOURCE_RANDOM, 80, 1'b1);
    wait_cycles(random_range(RANDOM_RUN, 150, 400));

    // Fetch stays stopped from the THRESHOLD write until initialization ends,
    // because the core reset returns THRESHOLD to its default at an edge that
    // the bench does not know exactly. Outcomes are still sent.
    for (int rep = 0; rep < 4; rep++) begin
      pause_fetch();
      set_threshold(random_range(RANDOM_RUN, DEFAULT_THRESHOLD + 1, 400));
      offset     = (rep == 0) ? 0.0 : random_offset(RANDOM_RUN, -15.0, 15.0);
      core_low   = (CORE_RESET_CYCLES + random_range(RANDOM_RUN, 0, 12)) * clk_period;
      fabric_low = FABRIC_RESET_NS + random_offset(RANDOM_RUN, 0.0, 12.0);
      fork
        begin
          if (offset > 0.0)
            #(offset);
          core_reset(core_low);
        end
        begin
          if (offset < 0.0)
            #(-offset);
          fabric_reset(fabric_low);
          id = bus_issue(1'b1, NONSEQ, ID_OFFSET, 1'b0, 3'b010, '0, 0);
          bus_wait(id);
          if (bus_response[id] == BUS_OKAY && bus_rdata[id] !== ID_VALUE)
            fail("ID read after both resets wrong");
        end
      join

      // Once the hclk side sees the core reset end, transfers complete.
      okay = 1'b0;
      for (int i = 0; i < 12 && !okay; i++) begin
        id = bus_issue(1'b1, NONSEQ, THRESHOLD_OFFSET, 1'b0, 3'b010, '0, 0);
        bus_wait(id);
        okay = bus_response[id] == BUS_OKAY;
        if (okay && bus_rdata[id] !== 32'h89)
          fail($sformatf("THRESHOLD 0x%08h after a core reset", bus_rdata[id]));
        if (!okay && bus_start_time[id] > reset_rise_time + core_reset_seen_ns())
          fail("ERROR after the core reset had ended");
      end
      if (!okay)
        fail("no transfer completed after both resets");
      wait_ready();
      resume_fetch(SOURCE_RANDOM);
      wait_cycles(random_range(RANDOM_RUN, 30, 120));
    end

    // Short fabric resets in each cycle of a read, with the core running
    for (int position = 0; position < 10; position++)
      cut_transfer(1'b0, position, position[0]);

    quiesce();
    check_registers();
  endtask

  // ==========================================================================
  // Tags
  // ==========================================================================
  task automatic run_tags();
    logic [42:0] first;
    logic [42:0] second;
    logic [7:0]  prediction;
    int          t;
    int          first_edge;
    int          second_edge;
    int          update_edge;
    int          latest;
    int          dips;
    bit          applied;
    bit          dipped;

    startup();

    // Updates for tags never predicted are dropped.
    dips = ready_low_count;
    for (int i = 0; i < TAGS; i++)
      send_update(i, random_range(RANDOM_RUN, 0, 7), random_word(RANDOM_RUN)[0], 1'b1, update_edge);
    wait_cycles(8);
    if (ready_low_count != dips || model_trainings != 0)
      fail("an update for a tag never predicted trained");
    bias_used[0] = 1'b1;
    predict(43'h0, 8'hff, next_tag(), prediction);
    if (prediction != 0)
      fail("a dropped update wrote the bias detector");
    for (int i = 0; i < 4; i++) begin
      predict(fresh_address(), 8'hff, next_tag(), prediction);
      if (prediction != 0)
        fail("a dropped update wrote the bias detector");
    end

    // Updates around the reissue of a tag, from two edges before the new
    // block to eight after it
    first  = fresh_address();
    second = fresh_address();
    make_perceptron(first, 8'h01);
    make_perceptron(second, 8'h01);
    t           = next_tag();
    waive_rules = 1'b1;
    for (int offset = -2; offset <= 8; offset++)
      for (int gap = 0; gap < 2; gap++) begin
        fetch_block(first, 8'h01, t, first_edge);
        fork
          begin
            wait_cycles(6 + gap);
            fetch_block(second, 8'h01, t, second_edge);
          end
          begin
            wait_cycles(6 + gap + offset);
            send_update(t, 0, random_word(RANDOM_RUN)[0], 1'b1, update_edge);
          end
        join
        wait_prediction(t);
        wait_cycles(4);
        latest  = (second_edge <= update_edge) ? second_edge : first_edge;
        applied = update_edge - latest >= PRED_LATENCY;
        dipped  = !ready_history[(update_edge + 1) % 1024];
        if (dipped != applied)
          fail($sformatf("update %0d edges after a block with its tag %s", update_edge - latest,
                         applied ? "did not train" : "trained"));
        if (gap == 0 && offset >= 0 && second_edge != first_edge + TAG_REUSE)
          fail("tag not reissued at the earliest legal edge");
      end
    waive_rules = 1'b0;

    // An outcome for a slot outside the perceptron mask sets only its bias bit.
    dips = ready_low_count;
    t    = next_tag();
    predict(second, 8'h01, t, prediction);
    send_update(t, 3, 1'b1, 1'b0, update_edge);
    wait_cycles(6);
    if (ready_low_count != dips)
      fail("an update outside the perceptron mask trained");
    predict(second, 8'h08, next_tag(), prediction);
    if (prediction != 8'h08)
      fail($sformatf("slot seen taken once predicted 0x%0h", prediction));

    // Stream that reuses tags as early as the rules allow
    quick_reuse_percent = 100;
    fresh_percent       = 50;
    build_program();
    earliest_reuses = 0;
    start_traffic(SOURCE_RANDOM, 100, 1'b1);
    wait_cycles(600);
    quiesce();
    if (earliest_reuses == 0)
      fail("no tag reused at the earliest legal edge");
    quick_reuse_percent = 0;
    check_registers();
  endtask

  // ==========================================================================
  // Recency stack
  // ==========================================================================
  // Weights are trained first, so that the sum of a block depends on the
  // entries it sees. Each new entry then comes from a block chosen among
  // candidates so that its direction would differ had the push before it
  // been lost, or had that push skipped the deduplicating compare.
  localparam int FILL_BLOCKS = 32;
  localparam int FILL_ROUNDS = 12;

  logic [7:0]  stack_group;
  stack_t      stack_own;
  stack_t      stack_older;
  stack_t      stack_undeduplicated;
  bit          stack_deduplicated = 1'b0;
  logic [42:0] pusher_address [$];
  int          pusher_slot    [$];
  int          weak_pushes    = 0;

  // Rounds of the fill blocks in a new order and on a new slot each, so
  // that the views, and the rows they train, differ from round to round
  task automatic fill_weights();
    logic [42:0] address [FILL_BLOCKS];
    int          order   [FILL_BLOCKS];
    int          pick;
    int          swap;
    int          slot;
    int          edge_number;
    logic        taken;

    for (int i = 0; i < FILL_BLOCKS; i++) begin
      address[i] = group_address(stack_group);
      order[i]   = i;
    end
    set_threshold(MAX_THRESHOLD);
    for (int round = 0; round < FILL_ROUNDS; round++) begin
      for (int i = FILL_BLOCKS - 1; i > 0; i--) begin
        pick        = random_range(RANDOM_RUN, 0, i);
        swap        = order[i];
        order[i]    = order[pick];
        order[pick] = swap;
      end
      for (int i = 0; i < FILL_BLOCKS; i++) begin
        batch_address.push_back(address[order[i]]);
        batch_mask.push_back(8'(1 << ((order[i] + round) % 8)));
      end
      predict_batch();
      for (int i = 0; i < FILL_BLOCKS; i++) begin
        slot  = (order[i] + round) % 8;
        taken = random_word(RANDOM_RUN)[0];
        for (int step = 0; step < 2; step++)
          send_update(batch_tag[i], slot, taken, taken != tag_prediction[batch_tag[i]][slot],
                      edge_number);
      end
      wait_cycles(8);
    end
  endtask

  task automatic push_block(input logic [42:0] address, input int slot);
    logic [7:0]  prediction;
    logic [12:0] entry;
    int          sum;

    sum = perceptron_sum(address, slot, stack_own);
    predict(address, 8'(1 << slot), next_tag(), prediction);
    if (prediction[slot] != (sum >= 0))
      fail($sformatf("pushing block predicted %0b with sum %0d", prediction[slot], sum));
    entry                = {prediction[slot], branch_hash(address, slot)};
    stack_older          = stack_own;
    stack_deduplicated   = in_stack(stack_own, entry_hash(entry));
    stack_undeduplicated = shift_in(stack_own, entry);
    stack_own            = push_entry(stack_own, entry);
    pusher_address.push_back(address);
    pusher_slot.push_back(slot);
    wait_cycles(2);
    if (model_stack() != stack_own)
      fail($sformatf("stack differs from the bench's after push %0d", pusher_address.size()));
  endtask

  // A new entry from the best of the candidates
  task automatic push_new();
    logic [42:0] address;
    logic [42:0] best_address;
    int          slot;
    int          best_slot;
    int          best;
    int          full;
    int          score;
    bit          taken;

    best = -1;
    full = stack_deduplicated ? 3 : 2;
    for (int attempt = 0; attempt < 256 && best < full; attempt++) begin
      address = group_address(stack_group);
      slot    = random_range(RANDOM_RUN, 0, 7);
      if (branch_hash(address, slot) == 0 || in_stack(stack_own, branch_hash(address, slot)))
        continue;
      taken = perceptron_sum(address, slot, stack_own) >= 0;
      score = 0;
      if ((perceptron_sum(address, slot, stack_older) >= 0) != taken)
        score += 2;
      if (stack_deduplicated && (perceptron_sum(address, slot, stack_undeduplicated) >= 0) != taken)
        score += 1;
      if (score > best) begin
        best         = score;
        best_address = address;
        best_slot    = slot;
      end
    end
    if (best < 2)
      weak_pushes++;
    push_block(best_address, best_slot);
  endtask

  // The entry at depth pushed again by the block that owns it
  task automatic push_again(input int depth);
    int owner;
    owner = -1;
    for (int i = pusher_address.size() - 1; i >= 0 && owner < 0; i--)
      if (branch_hash(pusher_address[i], pusher_slot[i]) == entry_hash(stack_own[depth]))
        owner = i;
    if (owner < 0)
      fail($sformatf("no block owns the entry at depth %0d", depth));
    else
      push_block(pusher_address[owner], pusher_slot[owner]);
  endtask

  // One block pushes at edge e, and another is accepted at e + 3 to e + 6.
  // Its address is chosen so that its direction differs between the views
  // without and with the push, which the blocks at e + 5 and later see.
  task automatic check_visibility();
    logic [42:0] address;
    logic [42:0] behind;
    stack_t      with_push;
    int          slot;
    int          behind_slot;
    int          edge_push;
    int          t_push;
    int          tags  [4];
    int          edges [4];
    bit          taken;
    bit          expected;
    bit          found;

    do begin
      address = group_address(stack_group);
      slot    = random_range(RANDOM_RUN, 0, 7);
    end while (branch_hash(address, slot) == 0 || in_stack(stack_own, branch_hash(address, slot)));
    taken     = perceptron_sum(address, slot, stack_own) >= 0;
    with_push = push_entry(stack_own, {taken, branch_hash(address, slot)});
    found     = 1'b0;
    for (int attempt = 0; attempt < 64 && !found; attempt++) begin
      behind      = group_address(stack_group);
      behind_slot = random_range(RANDOM_RUN, 0, 7);
      found       = (perceptron_sum(behind, behind_slot, stack_own) >= 0)
                 != (perceptron_sum(behind, behind_slot, with_push) >= 0);
    end
    if (!found)
      fail("no block found whose direction shows the push");

    t_push = next_tag();
    fetch_block(address, 8'(1 << slot), t_push, edge_push);
    wait_cycles(2);
    for (int i = 0; i < 4; i++) begin
      tags[i] = next_tag();
      fetch_block(behind, 8'(1 << behind_slot), tags[i], edges[i]);
    end
    for (int i = 0; i < 4; i++) begin
      wait_prediction(tags[i]);
      if (edges[i] != edge_push + 3 + i)
        fail($sformatf("block accepted %0d cycles after the push, not %0d", edges[i] - edge_push,
                       3 + i));
    end
    if (tag_prediction[t_push][slot] != taken)
      fail("pushing block predicted against its sum");
    for (int i = 0; i < 4; i++) begin
      expected = perceptron_sum(behind, behind_slot, (i < 2) ? stack_own : with_push) >= 0;
      if (tag_prediction[tags[i]][behind_slot] != expected)
        fail($sformatf("block %0d cycles after the push predicted %0b, expected %0b", 3 + i,
                       tag_prediction[tags[i]][behind_slot], expected));
    end

    stack_own = with_push;
    for (int i = 0; i < 4; i++)
      stack_own = push_entry(stack_own, {tag_prediction[tags[i]][behind_slot],
                                         branch_hash(behind, behind_slot)});
    wait_cycles(4);
    if (model_stack() != stack_own)
      fail("stack differs from the bench's after the visibility check");
  endtask

  task automatic run_stack();
    startup();
    if (model_stack() != '0)
      fail("stack not clear after the core reset");

    stack_group = bias_index(fresh_address());
    make_perceptron(group_address(stack_group), 8'hff);
    fill_weights();
    wait_cycles(4);
    stack_own = model_stack();

    // New entries past the depth, so that the last ones fall out
    push_block(group_address(stack_group), 0);
    for (int i = 0; i < DEPTH + 6; i++)
      push_new();

    // Entries pushed again from several depths, from the bottom and from
    // outside the stack, each followed by a new entry
    push_again(10);
    push_new();
    push_again(DEPTH / 2);
    push_new();
    push_again(DEPTH - 1);
    push_new();
    push_block(pusher_address[2], pusher_slot[2]);
    push_new();
    for (int i = 0; i < 6; i++) begin
      push_again(random_range(RANDOM_RUN, 1, DEPTH - 1));
      push_new();
    end

    $display("stack: %0d pushes, %0d whose block would not show a lost push before it",
             pusher_address.size(), weak_pushes);
    if (weak_pushes > 2)
      fail($sformatf("%0d new entries from blocks that would not show a lost push", weak_pushes));

    for (int i = 0; i < 4; i++)
      check_visibility();

    set_threshold(DEFAULT_THRESHOLD);
    check_registers();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task automatic run_random();
    build_program();
    startup();
    quick_reuse_percent = 30;
    fresh_percent       = 30;
    outcome_delay_min   = 1;
    outcome_delay_max   = 20;
    update_duty         = 70;
    for (int phase = 0; phase < 4; phase++) begin
      start_traffic(SOURCE_RANDOM, random_range(RANDOM_RUN, 30, 95), 1'b1);
      start_bus_background();
      wait_cycles(random_range(RANDOM_RUN, 300, 600));
      stop_bus_background();
      quiesce();
      check_registers();
      set_threshold(random_range(RANDOM_RUN, 0, 400));
    end
  endtask

endmodule
