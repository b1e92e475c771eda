# ----------------------------------------------------------------------------
# bpu_model.patch
# Taken bit in the model's row index
# ----------------------------------------------------------------------------
--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -3,7 +3,8 @@
 // Cycle-exact behavioural model of the predictor
 // ----------------------------------------------------------------------------
 module bpu_model #(
-  parameter int POSITIONS = bpu_pkg::POSITIONS
+  parameter int POSITIONS  = bpu_pkg::POSITIONS,
+  parameter bit FOLD_TAKEN = 1'b1
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -122,9 +123,10 @@
     return doubled[23:12];
   endfunction
 
-  // Row index at a global stack position
+  // Row index at a global stack position, from a {taken, hash} stack entry.
+  // With FOLD_TAKEN the taken bit also enters bit 6 (the aliasing fix).
   function automatic logic [6:0] row_index(input logic [42:0] address, input int position,
-                                           input logic [11:0] entry_hash);
+                                           input logic [12:0] entry);
     int          slice;
     int          local_position;
     logic [11:0] slice_hash;
@@ -133,7 +135,7 @@
     local_position = position % POSITIONS;
     slice_hash     = block_hash(address) ^ slice_key(slice);
     address_part   = fold7(rotl12(slice_hash, local_position % 12)) ^ 7'((37 * local_position) % 128);
-    return address_part ^ fold7(entry_hash);
+    return address_part ^ fold7(entry[11:0]) ^ {entry[12] & FOLD_TAKEN, 6'b0};
   endfunction
 
   // ==========================================================================
@@ -156,7 +158,7 @@
     logic [12:0]           entry;
     for (int position = 0; position < DEPTH; position++) begin
       entry            = stack[position];
-      record[position] = {entry[12], row_index(address, position, entry[11:0])};
+      record[position] = {entry[12], row_index(address, position, entry)};
     end
     return record;
   endfunction
