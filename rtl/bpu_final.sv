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
  // F5 total per slot
  // --------------------------------------------------------------------------
  logic [TOTAL_BITS-1:0]      total [SLOTS];
  logic [SLOTS-1:0]           sum_taken;
  logic [SLOTS-1:0]           margin;
  logic signed [TOTAL_BITS:0] upper_limit;
  logic signed [TOTAL_BITS:0] lower_limit;

  // Margin limits from the threshold register, off the sum path
  assign upper_limit = {2'b00, threshold};
  assign lower_limit = -upper_limit;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic signed [TOTAL_BITS:0] wide_total;
      total[slot] = {{(TOTAL_BITS-8){f5_bias_weights[8*slot+7]}}, f5_bias_weights[8*slot +: 8]};
      for (int slice = 0; slice < SLICES; slice++) begin
        total[slot] = total[slot]
                    + {{(TOTAL_BITS-PSUM_BITS){psum_value[slice][PSUM_BITS*slot+PSUM_BITS-1]}},
                       psum_value[slice][PSUM_BITS*slot +: PSUM_BITS]};
      end
      wide_total      = {total[slot][TOTAL_BITS-1], total[slot]};
      sum_taken[slot] = ~total[slot][TOTAL_BITS-1];
      margin[slot]    = (wide_total <= upper_limit) && (wide_total >= lower_limit);
    end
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

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (f5_block.bias_state[2*slot +: 2])
        2'b01:   taken[slot] = 1'b1;
        2'b11:   taken[slot] = sum_taken[slot];
        default: taken[slot] = 1'b0;
      endcase
      perceptron_state[slot] = f5_block.bias_state[2*slot +: 2] == 2'b11;
    end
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
