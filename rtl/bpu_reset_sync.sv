// ----------------------------------------------------------------------------
// bpu_reset_sync.sv
// Core reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module bpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_n_sync
);

  bpu_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  // The synchronizer flops are on a scan chain, so in test mode the port
  // drives the reset directly to keep it steady during shift
  assign rst = test_mode ? ~rst_n : ~rst_n_sync;

  // rst_n_sync is also given out alone: the port handshakes are gated by it,
  // so that fetch_ready and upd_ready fall in the first cycle of rst

endmodule
