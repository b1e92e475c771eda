# ----------------------------------------------------------------------------
# bpu_slice_position.patch
# Taken bit folded into bit 6 of the row
# ----------------------------------------------------------------------------
--- a/rtl/bpu_slice_position.sv
+++ b/rtl/bpu_slice_position.sv
@@ -5,7 +5,8 @@
 module bpu_slice_position
   import bpu_pkg::*;
 #(
-  parameter int POSITION = 0
+  parameter int POSITION   = 0,
+  parameter bit FOLD_TAKEN = 1'b1
 ) (
   input  logic                  clk,
   input  logic                  address_clk,
@@ -58,6 +59,7 @@
   logic [HASH_BITS-1:0] entry_hash;
   logic                 entry_taken;
   logic [ROW_BITS-1:0]  entry_fold;
+  logic [ROW_BITS-1:0]  taken_fold;
   logic [ROW_BITS-1:0]  f2_row;
   logic [ROW_BITS-1:0]  read_row;
   logic                 read_enable;
@@ -66,8 +68,10 @@
   assign entry_taken = stk_entry[0];
   assign entry_fold  = fold7(entry_hash);
 
-  // Bit 6 will also take entry_taken in the aliasing ECO
-  assign f2_row = f2_address_part ^ entry_fold;
+  // Aliasing fix: the taken bit also enters the top row bit, so that a branch
+  // seen both ways trains two rows. FOLD_TAKEN at 0 gives the frozen rows.
+  assign taken_fold = {entry_taken & FOLD_TAKEN, (ROW_BITS-1)'(0)};
+  assign f2_row     = f2_address_part ^ entry_fold ^ taken_fold;
 
   assign f2_index_entry = {entry_taken, f2_row};
 
