// ----------------------------------------------------------------------------
// bpu_final.sv
// Block pipeline, final add and first-taken select
// ----------------------------------------------------------------------------
module bpu_final
  import bpu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_mode,
  input  logic [THRESHOLD_BITS-1:0]             threshold,

  input  logic                                  f1_valid,
  input  logic [$clog2(TAGS)-1:0]               f1_tag,
  input  logic [SLOTS-1:0]                      f1_mask,
  input  logic [BIAS_BITS-1:0]                  f1_bias_index,
  input  logic [HASH_BITS-1:0]                  f1_branch_hash,
  input  logic [2*SLOTS-1:0]                    f1_bias_state,

  output logic                                  f2_valid,
  output logic [BIAS_BITS-1:0]                  f2_bias_index,
  input  logic [8*SLOTS-1:0]                    f3_bias_weights,
  input  logic [SLICES-1:0][SLOTS*PSUM_BITS-1:0] psum_value,

  output logic                                  predict_valid,
  output logic [$clog2(TAGS)-1:0]               predict_tag,
  output logic [SLOTS-1:0]                      predict_taken,

  output logic                                  entry_write,
  output logic [$clog2(TAGS)-1:0]               entry_tag,
  output logic [BIAS_BITS-1:0]                  entry_bias_index,
  output logic [SLOTS-1:0]                      entry_perceptron,
  output logic [SLOTS-1:0]                      entry_margin,

  output logic                                  push_valid,
  output logic [ENTRY_BITS-1:0]                 push_entry
);

  typedef struct packed {
    logic [$clog2(TAGS)-1:0] tag;
    logic [SLOTS-1:0]        mask;
    logic [BIAS_BITS-1:0]    bias_index;
    logic [HASH_BITS-1:0]    branch_hash;
    logic [2*SLOTS-1:0]      bias_state;
  } block_t;

  // --------------------------------------------------------------------------
  // F2 to F5 registers
  // --------------------------------------------------------------------------
  logic               f3_valid;
  logic               f4_valid;
  logic               f5_valid;
  block_t             f2_block;
  block_t             f3_block;
  block_t             f4_block;
  block_t             f5_block;
  logic [8*SLOTS-1:0] f4_bias_weights;
  logic [8*SLOTS-1:0] f5_bias_weights;
  logic               f2_clk;
  logic               f3_clk;
  logic               f4_clk;
  logic               f5_clk;

  bpu_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (f1_valid),
    .test_enable (test_mode),
    .gated_clk   (f2_clk)
  );

  bpu_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (test_mode),
    .gated_clk   (f3_clk)
  );

  bpu_clock_gate u_f4_gate (
    .clk         (clk),
    .enable      (f3_valid),
    .test_enable (test_mode),
    .gated_clk   (f4_clk)
  );

  bpu_clock_gate u_f5_gate (
    .clk         (clk),
    .enable      (f4_valid),
    .test_enable (test_mode),
    .gated_clk   (f5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
      f5_valid <= f4_valid;
    end
  end

  always_ff @(posedge f2_clk) begin
    f2_block.tag         <= f1_tag;
    f2_block.mask        <= f1_mask;
    f2_block.bias_index  <= f1_bias_index;
    f2_block.branch_hash <= f1_branch_hash;
    f2_block.bias_state  <= f1_bias_state;
  end

  always_ff @(posedge f3_clk) begin
    f3_block <= f2_block;
  end

  always_ff @(posedge f4_clk) begin
    f4_block        <= f3_block;
    f4_bias_weights <= f3_bias_weights;
  end

  always_ff @(posedge f5_clk) begin
    f5_block        <= f4_block;
    f5_bias_weights <= f4_bias_weights;
  end

  assign f2_bias_index = f2_block.bias_index;

  // --------------------------------------------------------------------------
  // F5 total and margin per slot
  // --------------------------------------------------------------------------
  localparam int SUM_BITS = TOTAL_BITS + 1;

  logic [SUM_BITS-1:0] limit;
  logic [SLOTS-1:0]    sum_taken;
  logic [SLOTS-1:0]    margin;

  assign limit = {2'b00, threshold};

  // The margin is read from the signs of threshold + total and threshold -
  // total. Both sums take the operands directly, beside the total, because a
  // compare after the total's carry chain does not fit in the F5 budget.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_total
    logic [SLICES:0][SUM_BITS-1:0] total_chain;
    logic [SLICES:0][SUM_BITS-1:0] above_chain;
    logic [SLICES:0][SUM_BITS-1:0] below_chain;
    logic [SUM_BITS-1:0]           bias;
    logic [SUM_BITS-1:0]           total;
    logic [SUM_BITS-1:0]           above;
    logic [SUM_BITS-1:0]           below;
    logic                          wrapped;

    assign bias           = {{(SUM_BITS-8){f5_bias_weights[8*slot+7]}}, f5_bias_weights[8*slot +: 8]};
    assign total_chain[0] = bias;
    assign above_chain[0] = limit + bias;
    assign below_chain[0] = limit - bias;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [SUM_BITS-1:0] part;

      assign part                   = {{(SUM_BITS-PSUM_BITS){psum_value[slice][PSUM_BITS*slot+PSUM_BITS-1]}},
                                       psum_value[slice][PSUM_BITS*slot +: PSUM_BITS]};
      assign total_chain[slice + 1] = total_chain[slice] + part;
      assign above_chain[slice + 1] = above_chain[slice] + part;
      assign below_chain[slice + 1] = below_chain[slice] - part;
    end

    assign total = total_chain[SLICES];
    assign above = above_chain[SLICES];
    assign below = below_chain[SLICES];

    // Only partial sums beyond the range of a slice can take the total out of
    // TOTAL_BITS, where it wraps. The margin follows the wrapped total, which
    // is off from the full one by half the range of the margin sums, and a
    // wrap therefore inverts both of their signs.
    assign wrapped         = total[SUM_BITS-1] ^ total[SUM_BITS-2];
    assign sum_taken[slot] = ~total[TOTAL_BITS-1];
    assign margin[slot]    = ~(above[SUM_BITS-1] ^ wrapped) & ~(below[SUM_BITS-1] ^ wrapped);
  end

  // --------------------------------------------------------------------------
  // F5 bias override and first-taken select
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] perceptron_state;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] masked_taken;
  logic [SLOTS-1:0] earlier_taken;
  logic [SLOTS-1:0] executed;
  logic [SLOTS-1:0] first_taken;
  logic [SLOTS-1:0] perceptron;

  // Bias state 01 is taken, 11 follows the sum, the others are not taken
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_override
    logic [1:0] state;

    assign state                  = f5_block.bias_state[2*slot +: 2];
    assign perceptron_state[slot] = state == 2'b11;
    assign taken[slot]            = (state == 2'b01) | (perceptron_state[slot] & sum_taken[slot]);
  end

  assign masked_taken = taken & f5_block.mask;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      earlier_taken[slot] = seen;
      seen                = seen | masked_taken[slot];
    end
  end

  assign executed    = f5_block.mask & ~earlier_taken;
  assign first_taken = masked_taken & ~earlier_taken;
  assign perceptron  = executed & perceptron_state;

  // Prediction and per-tag entry
  assign predict_valid    = f5_valid;
  assign predict_tag      = f5_block.tag;
  assign predict_taken    = first_taken;

  assign entry_write      = f5_valid;
  assign entry_tag        = f5_block.tag;
  assign entry_bias_index = f5_block.bias_index;
  assign entry_perceptron = perceptron;
  assign entry_margin     = margin;

  // --------------------------------------------------------------------------
  // Push register
  // --------------------------------------------------------------------------
  logic [2:0]           push_slot;
  logic [HASH_BITS-1:0] push_hash;

  // Highest slot in the perceptron mask
  always_comb begin
    push_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (perceptron[slot]) begin
        push_slot = 3'(slot);
      end
    end
  end

  assign push_hash = f5_block.branch_hash ^ {{(HASH_BITS-3){1'b0}}, push_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= f5_valid & (|perceptron);
    end
  end

  // Loaded every cycle, read only with push_valid
  always_ff @(posedge clk) begin
    push_entry <= {push_hash, sum_taken[push_slot]};
  end

endmodule
