// ----------------------------------------------------------------------------
// bpu.sv
// Totnes-BPU top level with spine and four slices
// ----------------------------------------------------------------------------
module bpu
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [42:0] fetch_addr,
  input  logic [7:0]  fetch_mask,
  input  logic [5:0]  fetch_tag,

  output logic        pred_valid,
  output logic [5:0]  pred_tag,
  output logic [7:0]  pred_taken,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [5:0]  upd_tag,
  input  logic [2:0]  upd_slot,
  input  logic        upd_taken,
  input  logic        upd_mispredict,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Reset and registers
  // --------------------------------------------------------------------------
  logic                      rst;
  logic                      rst_n_sync;
  logic                      init_done;
  logic                      train_event;
  logic [THRESHOLD_BITS-1:0] threshold;

  bpu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_n_sync (rst_n_sync)
  );

  bpu_registers u_registers (
    .clk         (clk),
    .rst         (rst),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .init_done   (init_done),
    .block_event (pred_valid),
    .train_event (train_event),
    .threshold   (threshold)
  );

  // --------------------------------------------------------------------------
  // Initialization
  // --------------------------------------------------------------------------
  logic                init_valid;
  logic [ROW_BITS-1:0] init_row;
  logic                ready_next;

  bpu_init u_init (
    .clk        (clk),
    .rst        (rst),
    .init_valid (init_valid),
    .init_row   (init_row),
    .init_done  (init_done),
    .ready_next (ready_next)
  );

  // --------------------------------------------------------------------------
  // Fetch and prediction ports
  // --------------------------------------------------------------------------
  logic                                train_next;
  logic                                fetch_accept;
  logic                                f0_valid;
  logic [5:0]                          f0_bias_row;
  logic                                f1_valid;
  logic [$clog2(TAGS)-1:0]             f1_tag;
  logic [SLOTS-1:0]                    f1_mask;
  logic [BIAS_BITS-1:0]                f1_bias_index;
  logic [HASH_BITS-1:0]                f1_branch_hash;
  logic [SLICES-1:0][HASH_BITS-1:0]    f1_slice_hash;
  logic                                predict_valid;
  logic [$clog2(TAGS)-1:0]             predict_tag;
  logic [SLOTS-1:0]                    predict_taken;

  bpu_fetch u_fetch (
    .clk            (clk),
    .rst            (rst),
    .rst_n_sync     (rst_n_sync),
    .test_mode      (test_mode),
    .ready_next     (ready_next),
    .train_next     (train_next),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_block    (fetch_addr[42:5]),
    .fetch_mask     (fetch_mask),
    .fetch_tag      (fetch_tag),
    .fetch_accept   (fetch_accept),
    .f0_valid       (f0_valid),
    .f0_bias_row    (f0_bias_row),
    .f1_valid       (f1_valid),
    .f1_tag         (f1_tag),
    .f1_mask        (f1_mask),
    .f1_bias_index  (f1_bias_index),
    .f1_branch_hash (f1_branch_hash),
    .f1_slice_hash  (f1_slice_hash),
    .predict_valid  (predict_valid),
    .predict_tag    (predict_tag),
    .predict_taken  (predict_taken),
    .pred_valid     (pred_valid),
    .pred_tag       (pred_tag),
    .pred_taken     (pred_taken)
  );

  // --------------------------------------------------------------------------
  // Update port and training
  // --------------------------------------------------------------------------
  logic                    u0_valid;
  logic [$clog2(TAGS)-1:0] u0_tag;
  logic [2:0]              u0_slot;
  logic                    u0_taken;
  logic                    u0_mispredict;
  logic                    entry_valid;
  logic [BIAS_BITS-1:0]    entry_bias_index;
  logic [SLOTS-1:0]        entry_perceptron;
  logic [SLOTS-1:0]        entry_margin;
  logic                    set_valid;
  logic [BIAS_BITS-1:0]    set_index;
  logic [2:0]              set_slot;
  logic                    set_taken;
  logic                    trn_valid;
  logic [$clog2(TAGS)-1:0] trn_tag;
  logic [2:0]              trn_slot;
  logic                    trn_taken;
  logic                    bias_valid;
  logic [BIAS_BITS-1:0]    bias_index;
  logic [2:0]              bias_slot;
  logic                    bias_taken;

  bpu_update u_update (
    .clk            (clk),
    .rst            (rst),
    .rst_n_sync     (rst_n_sync),
    .ready_next     (ready_next),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_taken      (upd_taken),
    .upd_mispredict (upd_mispredict),
    .u0_valid       (u0_valid),
    .u0_tag         (u0_tag),
    .u0_slot        (u0_slot),
    .u0_taken       (u0_taken),
    .u0_mispredict  (u0_mispredict)
  );

  bpu_train u_train (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .u0_valid         (u0_valid),
    .u0_tag           (u0_tag),
    .u0_slot          (u0_slot),
    .u0_taken         (u0_taken),
    .u0_mispredict    (u0_mispredict),
    .entry_valid      (entry_valid),
    .entry_bias_index (entry_bias_index),
    .entry_perceptron (entry_perceptron),
    .entry_margin     (entry_margin),
    .train_next       (train_next),
    .train_event      (train_event),
    .set_valid        (set_valid),
    .set_index        (set_index),
    .set_slot         (set_slot),
    .set_taken        (set_taken),
    .trn_valid        (trn_valid),
    .trn_tag          (trn_tag),
    .trn_slot         (trn_slot),
    .trn_taken        (trn_taken),
    .bias_valid       (bias_valid),
    .bias_index       (bias_index),
    .bias_slot        (bias_slot),
    .bias_taken       (bias_taken)
  );

  // --------------------------------------------------------------------------
  // Bias detector and bias weights
  // --------------------------------------------------------------------------
  logic [2*SLOTS-1:0]   f1_bias_state;
  logic                 f2_valid;
  logic [BIAS_BITS-1:0] f2_bias_index;
  logic [8*SLOTS-1:0]   f3_bias_weights;

  bpu_bias_detector u_bias_detector (
    .clk        (clk),
    .read_valid (f0_valid),
    .read_row   (f0_bias_row),
    .read_field (f1_bias_index[1:0]),
    .read_state (f1_bias_state),
    .set_valid  (set_valid),
    .set_index  (set_index),
    .set_slot   (set_slot),
    .set_taken  (set_taken),
    .init_valid (init_valid),
    .init_row   (init_row[5:0])
  );

  bpu_bias_weights u_bias_weights (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .read_valid   (f2_valid),
    .read_index   (f2_bias_index),
    .read_weights (f3_bias_weights),
    .train_valid  (bias_valid),
    .train_index  (bias_index),
    .train_slot   (bias_slot),
    .train_taken  (bias_taken),
    .init_valid   (init_valid),
    .init_row     (init_row)
  );

  // --------------------------------------------------------------------------
  // Final add, per-tag table and stack
  // --------------------------------------------------------------------------
  logic [SLICES-1:0][SLOTS*PSUM_BITS-1:0] psum_value;
  logic                                   entry_write;
  logic [$clog2(TAGS)-1:0]                entry_tag;
  logic [BIAS_BITS-1:0]                   write_bias_index;
  logic [SLOTS-1:0]                       write_perceptron;
  logic [SLOTS-1:0]                       write_margin;
  logic                                   push_valid;
  logic [ENTRY_BITS-1:0]                  push_entry;
  logic [DEPTH*ENTRY_BITS-1:0]            stack_entries;

  bpu_final u_final (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .threshold        (threshold),
    .f1_valid         (f1_valid),
    .f1_tag           (f1_tag),
    .f1_mask          (f1_mask),
    .f1_bias_index    (f1_bias_index),
    .f1_branch_hash   (f1_branch_hash),
    .f1_bias_state    (f1_bias_state),
    .f2_valid         (f2_valid),
    .f2_bias_index    (f2_bias_index),
    .f3_bias_weights  (f3_bias_weights),
    .psum_value       (psum_value),
    .predict_valid    (predict_valid),
    .predict_tag      (predict_tag),
    .predict_taken    (predict_taken),
    .entry_write      (entry_write),
    .entry_tag        (entry_tag),
    .entry_bias_index (write_bias_index),
    .entry_perceptron (write_perceptron),
    .entry_margin     (write_margin),
    .push_valid       (push_valid),
    .push_entry       (push_entry)
  );

  bpu_tag_table u_tag_table (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .clear_valid      (fetch_accept),
    .clear_tag        (fetch_tag),
    .write_valid      (entry_write),
    .write_tag        (entry_tag),
    .write_bias_index (write_bias_index),
    .write_perceptron (write_perceptron),
    .write_margin     (write_margin),
    .read_tag         (u0_tag),
    .read_valid       (entry_valid),
    .read_bias_index  (entry_bias_index),
    .read_perceptron  (entry_perceptron),
    .read_margin      (entry_margin)
  );

  bpu_stack u_stack (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .push_valid    (push_valid),
    .push_entry    (push_entry),
    .stack_entries (stack_entries)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  localparam int SLICE_STACK_BITS = POSITIONS * ENTRY_BITS;

  logic [SLICES-1:0][2:0] slice_scan_in;

  bpu_slice u_slice0 (
    .clk        (clk),
    .rst        (rst),
    .blk_valid  (f1_valid),
    .blk_tag    (f1_tag),
    .blk_hash   (f1_slice_hash[0]),
    .stk_entry  (stack_entries[0*SLICE_STACK_BITS +: SLICE_STACK_BITS]),
    .trn_valid  (trn_valid),
    .trn_tag    (trn_tag),
    .trn_slot   (trn_slot),
    .trn_taken  (trn_taken),
    .init_valid (init_valid),
    .init_row   (init_row),
    .psum_value (psum_value[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_in[0]),
    .scan_out   (scan_out[2:0])
  );

  bpu_slice u_slice1 (
    .clk        (clk),
    .rst        (rst),
    .blk_valid  (f1_valid),
    .blk_tag    (f1_tag),
    .blk_hash   (f1_slice_hash[1]),
    .stk_entry  (stack_entries[1*SLICE_STACK_BITS +: SLICE_STACK_BITS]),
    .trn_valid  (trn_valid),
    .trn_tag    (trn_tag),
    .trn_slot   (trn_slot),
    .trn_taken  (trn_taken),
    .init_valid (init_valid),
    .init_row   (init_row),
    .psum_value (psum_value[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_in[1]),
    .scan_out   (scan_out[5:3])
  );

  bpu_slice u_slice2 (
    .clk        (clk),
    .rst        (rst),
    .blk_valid  (f1_valid),
    .blk_tag    (f1_tag),
    .blk_hash   (f1_slice_hash[2]),
    .stk_entry  (stack_entries[2*SLICE_STACK_BITS +: SLICE_STACK_BITS]),
    .trn_valid  (trn_valid),
    .trn_tag    (trn_tag),
    .trn_slot   (trn_slot),
    .trn_taken  (trn_taken),
    .init_valid (init_valid),
    .init_row   (init_row),
    .psum_value (psum_value[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_in[2]),
    .scan_out   (scan_out[8:6])
  );

  bpu_slice u_slice3 (
    .clk        (clk),
    .rst        (rst),
    .blk_valid  (f1_valid),
    .blk_tag    (f1_tag),
    .blk_hash   (f1_slice_hash[3]),
    .stk_entry  (stack_entries[3*SLICE_STACK_BITS +: SLICE_STACK_BITS]),
    .trn_valid  (trn_valid),
    .trn_tag    (trn_tag),
    .trn_slot   (trn_slot),
    .trn_taken  (trn_taken),
    .init_valid (init_valid),
    .init_row   (init_row),
    .psum_value (psum_value[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_in[3]),
    .scan_out   (scan_out[11:9])
  );

  // --------------------------------------------------------------------------
  // Unused inputs and spine scan
  // --------------------------------------------------------------------------
  // Chains are stitched in the physical flow, and chains 0 to 11 pass a
  // segment of spine flops before they enter a slice. The slices' scan inputs
  // are tied here for the stitch to drive, scan_in has no load and
  // scan_out[15:12] is tied to 0.
  logic scan_unused;
  logic address_unused;

  assign slice_scan_in   = '0;
  assign scan_unused     = ^scan_in;
  assign address_unused  = ^fetch_addr[4:0];
  assign scan_out[15:12] = '0;

endmodule
