// ----------------------------------------------------------------------------
// bpu_sync.sv
// Two-stage synchronizer wrapper
// ----------------------------------------------------------------------------
module bpu_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;

  // No reset, so the synchronizer follows its input through every reset
  always_ff @(posedge clk) begin
    stage1   <= data_in;
    data_out <= stage1;
  end

endmodule
