// ----------------------------------------------------------------------------
// bpu_init.sv
// Table initialization sequencer
// ----------------------------------------------------------------------------
module bpu_init
  import bpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  output logic                init_valid,
  output logic [ROW_BITS-1:0] init_row,
  output logic                init_done,
  output logic                ready_next
);

  logic init_last;

  assign init_last  = init_valid & (init_row == '1);
  assign ready_next = init_done | init_last;

  // init_valid resets to 1 so that row 0 is written in the first cycle after
  // the reset. The macros also see row 0 cleared while rst is high, which is
  // harmless because nothing else writes them then.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_valid <= 1'b1;
      init_row   <= '0;
      init_done  <= 1'b0;
    end else if (init_valid) begin
      init_valid <= ~init_last;
      init_row   <= init_row + 1'b1;
      init_done  <= init_last;
    end
  end

endmodule
