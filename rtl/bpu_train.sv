// ----------------------------------------------------------------------------
// bpu_train.sv
// Update decision and training pipeline
// ----------------------------------------------------------------------------
module bpu_train
  import bpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  input  logic                    u0_valid,
  input  logic [$clog2(TAGS)-1:0] u0_tag,
  input  logic [2:0]              u0_slot,
  input  logic                    u0_taken,
  input  logic                    u0_mispredict,

  input  logic                    entry_valid,
  input  logic [BIAS_BITS-1:0]    entry_bias_index,
  input  logic [SLOTS-1:0]        entry_perceptron,
  input  logic [SLOTS-1:0]        entry_margin,

  output logic                    train_next,
  output logic                    train_event,

  output logic                    set_valid,
  output logic [BIAS_BITS-1:0]    set_index,
  output logic [2:0]              set_slot,
  output logic                    set_taken,

  output logic                    trn_valid,
  output logic [$clog2(TAGS)-1:0] trn_tag,
  output logic [2:0]              trn_slot,
  output logic                    trn_taken,

  output logic                    bias_valid,
  output logic [BIAS_BITS-1:0]    bias_index,
  output logic [2:0]              bias_slot,
  output logic                    bias_taken
);

  // --------------------------------------------------------------------------
  // U0 decision
  // --------------------------------------------------------------------------
  logic set_next;

  assign set_next   = u0_valid & entry_valid;
  assign train_next = set_next
                    & entry_perceptron[u0_slot]
                    & (u0_mispredict | entry_margin[u0_slot]);

  // --------------------------------------------------------------------------
  // U1 to U4 registers
  // --------------------------------------------------------------------------
  logic                    u1_clk;
  logic                    u2_clk;
  logic                    u3_clk;
  logic                    u4_clk;

  logic [$clog2(TAGS)-1:0] u1_tag;
  logic                    u2_valid;
  logic [$clog2(TAGS)-1:0] u2_tag;
  logic [BIAS_BITS-1:0]    u2_index;
  logic [2:0]              u2_slot;
  logic                    u2_taken;
  logic [BIAS_BITS-1:0]    u3_index;

  // The U1 gate opens for every accepted update, to keep the tag-table read
  // off the enable path
  bpu_clock_gate u_u1_gate (
    .clk         (clk),
    .enable      (u0_valid),
    .test_enable (test_mode),
    .gated_clk   (u1_clk)
  );

  bpu_clock_gate u_u2_gate (
    .clk         (clk),
    .enable      (train_event),
    .test_enable (test_mode),
    .gated_clk   (u2_clk)
  );

  bpu_clock_gate u_u3_gate (
    .clk         (clk),
    .enable      (u2_valid),
    .test_enable (test_mode),
    .gated_clk   (u3_clk)
  );

  bpu_clock_gate u_u4_gate (
    .clk         (clk),
    .enable      (trn_valid),
    .test_enable (test_mode),
    .gated_clk   (u4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid   <= 1'b0;
      train_event <= 1'b0;
      u2_valid    <= 1'b0;
      trn_valid   <= 1'b0;
      bias_valid  <= 1'b0;
    end else begin
      set_valid   <= set_next;
      train_event <= train_next;
      u2_valid    <= train_event;
      trn_valid   <= u2_valid;
      bias_valid  <= trn_valid;
    end
  end

  // Decision register, drives the bias-detector write
  always_ff @(posedge u1_clk) begin
    u1_tag    <= u0_tag;
    set_index <= entry_bias_index;
    set_slot  <= u0_slot;
    set_taken <= u0_taken;
  end

  always_ff @(posedge u2_clk) begin
    u2_tag   <= u1_tag;
    u2_index <= set_index;
    u2_slot  <= set_slot;
    u2_taken <= set_taken;
  end

  // Training in the F1 cycle of its slot, to the slices
  always_ff @(posedge u3_clk) begin
    trn_tag   <= u2_tag;
    trn_slot  <= u2_slot;
    trn_taken <= u2_taken;
    u3_index  <= u2_index;
  end

  // Training in the F2 cycle of its slot, to the bias weights
  always_ff @(posedge u4_clk) begin
    bias_index <= u3_index;
    bias_slot  <= trn_slot;
    bias_taken <= trn_taken;
  end

endmodule
