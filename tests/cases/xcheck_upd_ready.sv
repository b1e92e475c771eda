// ----------------------------------------------------------------------------
// xcheck_upd_ready.sv
// Bad bpu_update: upd_ready without its reset
// ----------------------------------------------------------------------------
// Stands in for rtl/bpu_update.sv in the four-state check, which must fail on
// it. The ready register keeps its unknown start value through the core
// reset, which holds upd_ready at 0 until the synchronizer output rises.
module bpu_update
  import bpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_n_sync,
  input  logic                    ready_next,

  input  logic                    upd_valid,
  output logic                    upd_ready,
  input  logic [$clog2(TAGS)-1:0] upd_tag,
  input  logic [2:0]              upd_slot,
  input  logic                    upd_taken,
  input  logic                    upd_mispredict,

  output logic                    u0_valid,
  output logic [$clog2(TAGS)-1:0] u0_tag,
  output logic [2:0]              u0_slot,
  output logic                    u0_taken,
  output logic                    u0_mispredict
);

  logic ready_q;

  assign upd_ready = ready_q & rst_n_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      u0_valid <= 1'b0;
    end else begin
      ready_q  <= ready_next;
      u0_valid <= upd_valid & upd_ready;
    end
  end

  // Loaded in every cycle and qualified by u0_valid. An enable here would
  // put the upd_valid input on a clock-gate enable.
  always_ff @(posedge clk) begin
    u0_tag        <= upd_tag;
    u0_slot       <= upd_slot;
    u0_taken      <= upd_taken;
    u0_mispredict <= upd_mispredict;
  end

endmodule
