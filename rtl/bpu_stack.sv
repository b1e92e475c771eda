// ----------------------------------------------------------------------------
// bpu_stack.sv
// Recency stack with deduplicating push
// ----------------------------------------------------------------------------
module bpu_stack
  import bpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  input  logic                        push_valid,
  input  logic [ENTRY_BITS-1:0]       push_entry,

  output logic [DEPTH*ENTRY_BITS-1:0] stack_entries
);

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0]                 match;
  logic [DEPTH-1:0]                 shift;
  logic                             stack_clk;

  assign stack_entries = entry;

  // Hash compare
  // Entries hold {hash, taken}. The taken bit is left out of the compare.
  for (genvar position = 0; position < DEPTH; position++) begin : g_match
    assign match[position] = entry[position][ENTRY_BITS-1:1] == push_entry[ENTRY_BITS-1:1];
  end

  // Shift up to the first match
  // Entry p takes entry p-1 when no entry at a lower position matches. With
  // no match every entry moves and the last one is lost.
  always_comb begin
    logic open;
    open = 1'b1;
    for (int position = 0; position < DEPTH; position++) begin
      shift[position] = open;
      open            = open & ~match[position];
    end
  end

  // The gate also opens in reset so that the stack clears to zeros.
  bpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (push_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (stack_clk)
  );

  always_ff @(posedge stack_clk) begin
    if (rst) begin
      entry <= '0;
    end else begin
      entry[0] <= push_entry;
      for (int position = 1; position < DEPTH; position++) begin
        if (shift[position]) begin
          entry[position] <= entry[position-1];
        end
      end
    end
  end

endmodule
