// ----------------------------------------------------------------------------
// bpu_slice.sv
// Weight slice partition with index store and sums
// ----------------------------------------------------------------------------
module bpu_slice
  import bpu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            blk_valid,
  input  logic [$clog2(TAGS)-1:0]         blk_tag,
  input  logic [HASH_BITS-1:0]            blk_hash,
  input  logic [POSITIONS*ENTRY_BITS-1:0] stk_entry,

  input  logic                            trn_valid,
  input  logic [$clog2(TAGS)-1:0]         trn_tag,
  input  logic [2:0]                      trn_slot,
  input  logic                            trn_taken,

  input  logic                            init_valid,
  input  logic [ROW_BITS-1:0]             init_row,

  output logic [SLOTS*PSUM_BITS-1:0]      psum_value,

  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [2:0]                      scan_in,
  output logic [2:0]                      scan_out
);

  localparam int TERM_BITS   = 9;
  localparam int STORE_WIDTH = 64 * STORE_MACROS;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------
  logic f2_blk_valid;
  logic f3_blk_valid;
  logic f4_blk_valid;
  logic f2_trn_valid;
  logic f3_trn_valid;
  logic f4_trn_valid;
  logic f5_trn_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_blk_valid <= 1'b0;
      f3_blk_valid <= 1'b0;
      f4_blk_valid <= 1'b0;
      f2_trn_valid <= 1'b0;
      f3_trn_valid <= 1'b0;
      f4_trn_valid <= 1'b0;
      f5_trn_valid <= 1'b0;
    end else begin
      f2_blk_valid <= blk_valid;
      f3_blk_valid <= f2_blk_valid;
      f4_blk_valid <= f3_blk_valid;
      f2_trn_valid <= trn_valid;
      f3_trn_valid <= f2_trn_valid;
      f4_trn_valid <= f3_trn_valid;
      f5_trn_valid <= f4_trn_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic address_clk;
  logic store_clk;
  logic step_clk;
  logic pending_clk;
  logic column_clk;
  logic psum_clk;

  bpu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (blk_valid),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  bpu_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (f2_trn_valid),
    .test_enable (test_mode),
    .gated_clk   (store_clk)
  );

  bpu_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (f3_trn_valid),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  bpu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (f4_trn_valid),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  bpu_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (f3_blk_valid),
    .test_enable (test_mode),
    .gated_clk   (column_clk)
  );

  bpu_clock_gate u_psum_gate (
    .clk         (clk),
    .enable      (f4_blk_valid),
    .test_enable (test_mode),
    .gated_clk   (psum_clk)
  );

  // --------------------------------------------------------------------------
  // F1 block and training registers
  // --------------------------------------------------------------------------
  logic [$clog2(TAGS)-1:0] f2_blk_tag;
  logic [2:0]              f2_trn_slot;
  logic                    f2_trn_taken;
  logic [2:0]              f3_trn_slot;
  logic [SLOTS-1:0]        f3_trn_select;
  logic                    f3_trn_taken;

  always_ff @(posedge clk) begin
    f2_blk_tag   <= blk_tag;
    f2_trn_slot  <= trn_slot;
    f2_trn_taken <= trn_taken;
  end

  // One-hot copy of the slot keeps the decode out of the F3 byte select
  always_ff @(posedge store_clk) begin
    f3_trn_slot   <= f2_trn_slot;
    f3_trn_select <= SLOTS'(1) << f2_trn_slot;
    f3_trn_taken  <= f2_trn_taken;
  end

  // --------------------------------------------------------------------------
  // Positions
  // --------------------------------------------------------------------------
  logic [STORE_WIDTH-1:0] store_read_data;
  logic [STORE_WIDTH-1:0] store_entries;
  logic [63:0]            f3_weights [POSITIONS];
  logic [POSITIONS-1:0]   f3_taken;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    bpu_slice_position #(
      .POSITION (position)
    ) u_position (
      .clk            (clk),
      .address_clk    (address_clk),
      .store_clk      (store_clk),
      .step_clk       (step_clk),
      .pending_clk    (pending_clk),
      .blk_hash       (blk_hash),
      .stk_entry      (stk_entry[ENTRY_BITS*position +: ENTRY_BITS]),
      .f2_blk_valid   (f2_blk_valid),
      .f2_trn_valid   (f2_trn_valid),
      .f2_store_entry (store_read_data[8*position +: 8]),
      .f2_index_entry (store_entries[8*position +: 8]),
      .f3_weights     (f3_weights[position]),
      .f3_taken       (f3_taken[position]),
      .f3_trn_slot    (f3_trn_slot),
      .f3_trn_select  (f3_trn_select),
      .f3_trn_taken   (f3_trn_taken),
      .f4_trn_valid   (f4_trn_valid),
      .f5_trn_valid   (f5_trn_valid),
      .init_valid     (init_valid),
      .init_row       (init_row)
    );
  end

  if (STORE_WIDTH > STORE_BITS) begin : g_store_pad
    logic store_pad_unused;

    assign store_entries[STORE_WIDTH-1:STORE_BITS] = '0;
    assign store_pad_unused = ^store_read_data[STORE_WIDTH-1:STORE_BITS];
  end

  // --------------------------------------------------------------------------
  // Index store
  // --------------------------------------------------------------------------
  logic                    store_write_enable;
  logic [$clog2(TAGS)-1:0] store_write_addr;
  logic [STORE_WIDTH-1:0]  store_write_data;

  logic                    store_clear_valid;
  logic [5:0]              store_clear_row;

  // Registered clear request, as in each weight table
  always_ff @(posedge clk) begin
    store_clear_valid <= init_valid;
    store_clear_row   <= init_row[5:0];
  end

  // Blocks write by tag in F2, trainings read by tag in F1
  assign store_write_enable = store_clear_valid | f2_blk_valid;
  assign store_write_addr   = store_clear_valid ? store_clear_row : f2_blk_tag;
  assign store_write_data   = store_clear_valid ? '0 : store_entries;

  for (genvar store = 0; store < STORE_MACROS; store++) begin : g_store
    bpu_ram_64x64 u_store (
      .clk          (clk),
      .read_enable  (trn_valid),
      .read_addr    (trn_tag),
      .read_data    (store_read_data[64*store +: 64]),
      .write_enable (store_write_enable),
      .write_addr   (store_write_addr),
      .write_data   (store_write_data[64*store +: 64]),
      .write_mask   ({64{1'b1}})
    );
  end

  // --------------------------------------------------------------------------
  // F3 column sums
  // --------------------------------------------------------------------------
  logic [POSITIONS-1:0]   f3_negate;
  logic [COLUMN_BITS-1:0] column_sum    [COLUMNS][SLOTS];
  logic [COLUMN_BITS-1:0] f4_column_sum [COLUMNS][SLOTS];

  assign f3_negate = ~f3_taken;

  // A not-taken entry adds the ones' complement of its weight, and the missing
  // ones are added as a count, to avoid a negator on every weight. The 9-bit
  // term keeps a weight of -128 exact.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [TERM_BITS-1:0]   term;
        logic [COLUMN_BITS-1:0] terms;
        logic [COLUMN_BITS-1:0] ones;
        int                     position;
        terms = '0;
        ones  = '0;
        for (int depth = 0; depth < COLUMN_DEPTH; depth++) begin
          position = column * COLUMN_DEPTH + depth;
          if (position < POSITIONS) begin
            term  = {f3_weights[position][8*slot + 7], f3_weights[position][8*slot +: 8]};
            term  = term ^ {TERM_BITS{f3_negate[position]}};
            terms = terms + {{(COLUMN_BITS-TERM_BITS){term[TERM_BITS-1]}}, term};
            ones  = ones + COLUMN_BITS'(f3_negate[position]);
          end
        end
        column_sum[column][slot] = terms + ones;
      end
    end
  end

  always_ff @(posedge column_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        f4_column_sum[column][slot] <= column_sum[column][slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // F4 partial sums
  // --------------------------------------------------------------------------
  logic [PSUM_BITS-1:0] partial_sum [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      partial_sum[slot] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        partial_sum[slot] = partial_sum[slot]
                          + {{(PSUM_BITS-COLUMN_BITS){f4_column_sum[column][slot][COLUMN_BITS-1]}},
                             f4_column_sum[column][slot]};
      end
    end
  end

  always_ff @(posedge psum_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      psum_value[PSUM_BITS*slot +: PSUM_BITS] <= partial_sum[slot];
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched in the physical flow, so the scan pins only hold place
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out    = '0;

endmodule
