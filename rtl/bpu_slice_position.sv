// ----------------------------------------------------------------------------
// bpu_slice_position.sv
// Row hash, weight table and training step of one position
// ----------------------------------------------------------------------------
module bpu_slice_position
  import bpu_pkg::*;
#(
  parameter int POSITION = 0
) (
  input  logic                  clk,
  input  logic                  address_clk,
  input  logic                  store_clk,
  input  logic                  step_clk,
  input  logic                  pending_clk,

  input  logic [HASH_BITS-1:0]  blk_hash,
  input  logic [ENTRY_BITS-1:0] stk_entry,
  input  logic                  f2_blk_valid,
  input  logic                  f2_trn_valid,
  input  logic [ROW_BITS:0]     f2_store_entry,
  output logic [ROW_BITS:0]     f2_index_entry,

  output logic [63:0]           f3_weights,
  output logic                  f3_taken,
  input  logic [2:0]            f3_trn_slot,
  input  logic [SLOTS-1:0]      f3_trn_select,
  input  logic                  f3_trn_taken,
  input  logic                  f4_trn_valid,
  input  logic                  f5_trn_valid,

  input  logic                  init_valid,
  input  logic [ROW_BITS-1:0]   init_row
);

  localparam int                  ROTATION     = POSITION % HASH_BITS;
  localparam logic [ROW_BITS-1:0] POSITION_KEY = ROW_BITS'((37 * POSITION) % 128);
  localparam logic signed [7:0]   WEIGHT_LIMIT = 8'(WEIGHT_MAX);

  function automatic logic [ROW_BITS-1:0] fold7(input logic [HASH_BITS-1:0] value);
    return value[6:0] ^ {2'b00, value[11:7]};
  endfunction

  // --------------------------------------------------------------------------
  // F1 address part
  // --------------------------------------------------------------------------
  logic [HASH_BITS-1:0] hash_rotated;
  logic [ROW_BITS-1:0]  f2_address_part;

  assign hash_rotated = HASH_BITS'({blk_hash, blk_hash} >> (HASH_BITS - ROTATION));

  always_ff @(posedge address_clk) begin
    f2_address_part <= fold7(hash_rotated) ^ POSITION_KEY;
  end

  // --------------------------------------------------------------------------
  // F2 row index and weight read
  // --------------------------------------------------------------------------
  logic [HASH_BITS-1:0] entry_hash;
  logic                 entry_taken;
  logic [ROW_BITS-1:0]  entry_fold;
  logic [ROW_BITS-1:0]  f2_row;
  logic [ROW_BITS-1:0]  read_row;
  logic                 read_enable;

  assign entry_hash  = stk_entry[ENTRY_BITS-1:1];
  assign entry_taken = stk_entry[0];
  assign entry_fold  = fold7(entry_hash);

  // Bit 6 will also take entry_taken in the aliasing ECO
  assign f2_row = f2_address_part ^ entry_fold;

  assign f2_index_entry = {entry_taken, f2_row};

  // Training slots read the row stored for their tag
  assign read_enable = f2_blk_valid | f2_trn_valid;
  assign read_row    = f2_trn_valid ? f2_store_entry[ROW_BITS-1:0] : f2_row;

  always_ff @(posedge clk) begin
    f3_taken <= entry_taken;
  end

  // Training row and taken bit
  logic [ROW_BITS-1:0] f3_row;
  logic                f3_stored_taken;

  always_ff @(posedge store_clk) begin
    f3_row          <= f2_store_entry[ROW_BITS-1:0];
    f3_stored_taken <= f2_store_entry[ROW_BITS];
  end

  // --------------------------------------------------------------------------
  // F3 training step
  // --------------------------------------------------------------------------
  logic signed [7:0]   read_weight;
  logic signed [7:0]   old_weight;
  logic signed [7:0]   new_weight;
  logic                f4_hit;
  logic                f5_hit;
  logic                step_up;

  logic signed [7:0]   f4_weight;
  logic [ROW_BITS-1:0] f4_row;
  logic [2:0]          f4_slot;
  logic signed [7:0]   f5_weight;
  logic [ROW_BITS-1:0] f5_row;
  logic [2:0]          f5_slot;

  always_comb begin
    read_weight = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_weight = read_weight | (f3_weights[8*slot +: 8] & {8{f3_trn_select[slot]}});
    end
  end

  // Forward from the two trainings whose writes the read missed, newest first
  assign f4_hit = f4_trn_valid && (f4_slot == f3_trn_slot) && (f4_row == f3_row);
  assign f5_hit = f5_trn_valid && (f5_slot == f3_trn_slot) && (f5_row == f3_row);

  always_comb begin
    if (f4_hit) begin
      old_weight = f4_weight;
    end else if (f5_hit) begin
      old_weight = f5_weight;
    end else begin
      old_weight = read_weight;
    end
  end

  // Saturating step
  assign step_up = (f3_trn_taken == f3_stored_taken);

  always_comb begin
    if (step_up) begin
      new_weight = (old_weight >= WEIGHT_LIMIT) ? WEIGHT_LIMIT : old_weight + 8'sd1;
    end else begin
      new_weight = (old_weight <= -WEIGHT_LIMIT) ? -WEIGHT_LIMIT : old_weight - 8'sd1;
    end
  end

  always_ff @(posedge step_clk) begin
    f4_weight <= new_weight;
    f4_row    <= f3_row;
    f4_slot   <= f3_trn_slot;
  end

  always_ff @(posedge pending_clk) begin
    f5_weight <= f4_weight;
    f5_row    <= f4_row;
    f5_slot   <= f4_slot;
  end

  // --------------------------------------------------------------------------
  // F4 weight write
  // --------------------------------------------------------------------------
  logic                write_enable;
  logic [ROW_BITS-1:0] write_row;
  logic [63:0]         write_data;
  logic [63:0]         write_mask;
  logic                clear_valid;
  logic [ROW_BITS-1:0] clear_row;

  // Each table takes its own copy of the clear request, so that the slice
  // input drives one flop here rather than every write pin of every macro
  always_ff @(posedge clk) begin
    clear_valid <= init_valid;
    clear_row   <= init_row;
  end

  always_comb begin
    write_enable = clear_valid | f4_trn_valid;
    if (clear_valid) begin
      write_row  = clear_row;
      write_data = '0;
      write_mask = '1;
    end else begin
      write_row  = f4_row;
      write_data = {SLOTS{f4_weight}};
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_mask[8*slot +: 8] = {8{f4_slot == 3'(slot)}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Weight table
  // --------------------------------------------------------------------------
  bpu_ram_128x64 u_weights (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_row),
    .read_data    (f3_weights),
    .write_enable (write_enable),
    .write_addr   (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

endmodule
