// ----------------------------------------------------------------------------
// bpu_fetch.sv
// Fetch front end and prediction port registers
// ----------------------------------------------------------------------------
module bpu_fetch
  import bpu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rst_n_sync,
  input  logic                                test_mode,
  input  logic                                ready_next,
  input  logic                                train_next,

  input  logic                                fetch_valid,
  output logic                                fetch_ready,
  input  logic [37:0]                         fetch_block,
  input  logic [SLOTS-1:0]                    fetch_mask,
  input  logic [$clog2(TAGS)-1:0]             fetch_tag,
  output logic                                fetch_accept,

  output logic                                f0_valid,
  output logic [5:0]                          f0_bias_row,

  output logic                                f1_valid,
  output logic [$clog2(TAGS)-1:0]             f1_tag,
  output logic [SLOTS-1:0]                    f1_mask,
  output logic [BIAS_BITS-1:0]                f1_bias_index,
  output logic [HASH_BITS-1:0]                f1_branch_hash,
  output logic [SLICES-1:0][HASH_BITS-1:0]    f1_slice_hash,

  input  logic                                predict_valid,
  input  logic [$clog2(TAGS)-1:0]             predict_tag,
  input  logic [SLOTS-1:0]                    predict_taken,
  output logic                                pred_valid,
  output logic [$clog2(TAGS)-1:0]             pred_tag,
  output logic [SLOTS-1:0]                    pred_taken
);

  // --------------------------------------------------------------------------
  // Fetch input register
  // --------------------------------------------------------------------------
  logic                    f0_clk;
  logic [37:0]             f0_block;
  logic [SLOTS-1:0]        f0_mask;
  logic [$clog2(TAGS)-1:0] f0_tag;
  logic                    ready_q;

  // rst rises one edge after the synchronizer output falls, and the ready
  // register sees it one edge later still. The synchronizer output therefore
  // holds fetch_ready at 0 from the edge at which rst rises, so that no block
  // is accepted while the logic behind the port is in reset.
  assign fetch_ready  = ready_q & rst_n_sync;
  assign fetch_accept = fetch_valid & fetch_ready;

  bpu_clock_gate u_f0_gate (
    .clk         (clk),
    .enable      (fetch_accept),
    .test_enable (test_mode),
    .gated_clk   (f0_clk)
  );

  // fetch_ready is 0 in the cycle after a training is decided, which leaves
  // the empty slot that the training travels in
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q  <= 1'b0;
      f0_valid <= 1'b0;
    end else begin
      ready_q  <= ready_next & ~train_next;
      f0_valid <= fetch_accept;
    end
  end

  always_ff @(posedge f0_clk) begin
    f0_block <= fetch_block;
    f0_mask  <= fetch_mask;
    f0_tag   <= fetch_tag;
  end

  // --------------------------------------------------------------------------
  // F0 hashes
  // --------------------------------------------------------------------------
  logic [BIAS_BITS-1:0] f0_bias_index;
  logic [HASH_BITS-1:0] block_hash;
  logic [HASH_BITS-1:0] branch_hash;

  assign f0_bias_index = f0_block[7:0]
                       ^ f0_block[15:8]
                       ^ f0_block[23:16]
                       ^ f0_block[31:24]
                       ^ {2'b00, f0_block[37:32]};

  assign f0_bias_row = f0_bias_index[7:2];

  assign block_hash = f0_block[11:0]
                    ^ f0_block[23:12]
                    ^ f0_block[35:24]
                    ^ {10'b0, f0_block[37:36]};

  // Hash of slot 0. The slot number enters only bits 2 to 0, so the hash of
  // slot k is this value with k XORed into those bits.
  assign branch_hash = {f0_block[8:0], 3'b000}
                     ^ f0_block[20:9]
                     ^ f0_block[32:21]
                     ^ {7'b0, f0_block[37:33]};

  // --------------------------------------------------------------------------
  // F1 registers
  // --------------------------------------------------------------------------
  logic f1_clk;

  bpu_clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (f0_valid),
    .test_enable (test_mode),
    .gated_clk   (f1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= f0_valid;
    end
  end

  always_ff @(posedge f1_clk) begin
    f1_tag         <= f0_tag;
    f1_mask        <= f0_mask;
    f1_bias_index  <= f0_bias_index;
    f1_branch_hash <= branch_hash;
    for (int slice = 0; slice < SLICES; slice++) begin
      f1_slice_hash[slice] <= block_hash ^ SLICE_KEY[slice*HASH_BITS +: HASH_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Prediction registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid <= 1'b0;
      pred_tag   <= '0;
      pred_taken <= '0;
    end else begin
      pred_valid <= predict_valid;
      pred_tag   <= predict_valid ? predict_tag : '0;
      pred_taken <= predict_valid ? predict_taken : '0;
    end
  end

endmodule
