# ----------------------------------------------------------------------------
# bpu_tb.patch
# Taken bit in the bench's row index
# ----------------------------------------------------------------------------
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -45,6 +45,9 @@
 
   localparam logic [11:0] SLICE_KEY [4]     = '{12'h000, 12'h5a3, 12'hc36, 12'h9f1};
 
+  // Aliasing fix: a stack entry's taken bit also enters bit 6 of its row
+  localparam bit          FOLD_TAKEN        = 1'b1;
+
   typedef logic [DEPTH-1:0][12:0] stack_t;
 
   // ==========================================================================
@@ -147,7 +150,9 @@
     .scan_out       (scan_out)
   );
 
-  bpu_model u_model (
+  bpu_model #(
+    .FOLD_TAKEN (FOLD_TAKEN)
+  ) u_model (
     .clk            (clk),
     .rst_n          (rst_n),
     .fetch_valid    (fetch_valid),
@@ -268,7 +273,7 @@
   endfunction
 
   function automatic logic [6:0] row_index(input logic [42:0] address, input int position,
-                                           input logic [11:0] entry_hash);
+                                           input logic [12:0] entry);
     int          slice;
     int          local_position;
     logic [11:0] slice_hash;
@@ -277,7 +282,7 @@
     local_position = position % POSITIONS;
     slice_hash     = block_hash(address) ^ SLICE_KEY[slice];
     address_part   = fold7(rotl12(slice_hash, local_position % 12)) ^ 7'((37 * local_position) % 128);
-    return address_part ^ fold7(entry_hash);
+    return address_part ^ fold7(entry[11:0]) ^ {entry[12] & FOLD_TAKEN, 6'b0};
   endfunction
 
   // Stack entries are read as {taken, hash}. The saturation run checks this
@@ -319,7 +324,7 @@
     int weight;
     sum = int'(u_model.bias_weight(int'(bias_index(address)), slot));
     for (int p = 0; p < DEPTH; p++) begin
-      weight = int'(u_model.weight(p, int'(row_index(address, p, entry_hash(view[p]))), slot));
+      weight = int'(u_model.weight(p, int'(row_index(address, p, view[p])), slot));
       sum += entry_taken(view[p]) ? weight : -weight;
     end
     return sum;
@@ -1680,7 +1685,7 @@
   // Every weight that a block reads for slot over view is 0.
   function automatic bit rows_clear(input logic [42:0] address, input int slot, input stack_t view);
     for (int p = 0; p < DEPTH; p++)
-      if (u_model.weight(p, int'(row_index(address, p, entry_hash(view[p]))), slot) != 0)
+      if (u_model.weight(p, int'(row_index(address, p, view[p])), slot) != 0)
         return 1'b0;
     return 1'b1;
   endfunction
@@ -1752,7 +1757,7 @@
     for (int s = 0; s < 4; s++)
       partial[s] = 0;
     for (int p = 0; p < DEPTH; p++) begin
-      weight   = int'(u_model.weight(p, int'(row_index(address, p, entry_hash(view[p]))), slot));
+      weight   = int'(u_model.weight(p, int'(row_index(address, p, view[p])), slot));
       expected = (entry_taken(view[p]) == outcome) ? WEIGHT_LIMIT : -WEIGHT_LIMIT;
       if (weight != expected)
         fail($sformatf("%s: weight of position %0d is %0d, expected %0d", step, p, weight, expected));
@@ -1879,7 +1884,7 @@
     int key;
     int index;
     for (int p = 0; p < DEPTH; p++) begin
-      row = int'(row_index(address, p, entry_hash(view[p])));
+      row = int'(row_index(address, p, view[p]));
       key = weight_key(p, row, slot);
       expected_weight[key] = saturate(expected_weight_of(key, p, row, slot)
                                       + ((entry_taken(view[p]) == taken) ? 1 : -1));
