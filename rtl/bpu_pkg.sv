// ----------------------------------------------------------------------------
// bpu_pkg.sv
// Sizes and hash constants of the predictor
// ----------------------------------------------------------------------------
package bpu_pkg;

  // Sizing
  localparam int POSITIONS      = 20;
  localparam int SLICES         = 4;
  localparam int DEPTH          = SLICES * POSITIONS;
  localparam int SLOTS          = 8;
  localparam int TAGS           = 64;
  localparam int HASH_BITS      = 12;
  localparam int ENTRY_BITS     = HASH_BITS + 1;
  localparam int ROW_BITS       = 7;
  localparam int BIAS_BITS      = 8;
  localparam int WEIGHT_MAX     = 127;

  // Sum widths
  localparam int COLUMN_DEPTH   = 4;
  localparam int COLUMNS        = (POSITIONS + COLUMN_DEPTH - 1) / COLUMN_DEPTH;
  localparam int COLUMN_BITS    = $clog2(WEIGHT_MAX * COLUMN_DEPTH + 1) + 1;
  localparam int PSUM_BITS      = $clog2(WEIGHT_MAX * POSITIONS + 1) + 1;
  localparam int TOTAL_BITS     = 15;
  localparam int THRESHOLD_BITS = 14;

  // Index store
  localparam int STORE_BITS     = POSITIONS * (ROW_BITS + 1);
  localparam int STORE_MACROS   = (STORE_BITS + 63) / 64;

  // Slice keys mixed into each slice's address hash
  localparam logic [SLICES*HASH_BITS-1:0] SLICE_KEY = {12'h9f1, 12'hc36, 12'h5a3, 12'h000};

endpackage
