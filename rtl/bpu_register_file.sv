// ----------------------------------------------------------------------------
// bpu_register_file.sv
// Registers and clk side of the crossing
// ----------------------------------------------------------------------------
module bpu_register_file
  import bpu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  input  logic                      request,
  input  logic [2:0]                hold_address,
  input  logic                      hold_write,
  input  logic [THRESHOLD_BITS-1:0] hold_data,
  input  logic                      fabric_reset,
  output logic                      acknowledge,
  output logic [31:0]               read_data,
  output logic                      core_reset,

  input  logic                      init_done,
  input  logic                      block_event,
  input  logic                      train_event,
  output logic [THRESHOLD_BITS-1:0] threshold
);

  localparam logic [2:0]                ID_WORD         = 3'd0;
  localparam logic [2:0]                STATUS_WORD     = 3'd1;
  localparam logic [2:0]                THRESHOLD_WORD  = 3'd2;
  localparam logic [2:0]                BLOCKS_WORD     = 3'd3;
  localparam logic [2:0]                TRAININGS_WORD  = 3'd4;
  localparam logic [31:0]               ID_VALUE        = 32'h4250_5501;
  localparam logic [THRESHOLD_BITS-1:0] THRESHOLD_RESET = 137;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic request_seen;
  logic fabric_reset_seen;

  bpu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  bpu_sync u_fabric_reset_sync (
    .clk      (clk),
    .data_in  (fabric_reset),
    .data_out (fabric_reset_seen)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  logic fabric_blocked;
  logic access;

  assign access = request_seen
                & ~acknowledge
                & ~core_reset
                & ~fabric_blocked
                & ~fabric_reset_seen
                & ~rst;

  // core_reset stays high after rst until the request is seen low. The hclk
  // side answers it with ERROR and drops the request, so a request raised
  // before or during the reset can never be left waiting.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge    <= 1'b0;
      core_reset     <= 1'b1;
      fabric_blocked <= 1'b0;
    end else begin
      acknowledge    <= ~fabric_reset_seen & (access | (acknowledge & request_seen));
      core_reset     <= core_reset & request_seen;
      fabric_blocked <= fabric_reset_seen | (fabric_blocked & request_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Read data hold
  // --------------------------------------------------------------------------
  logic [31:0] blocks;
  logic [31:0] trainings;
  logic [31:0] register_value;
  logic        read_clk;

  always_comb begin
    case (hold_address)
      ID_WORD:        register_value = ID_VALUE;
      STATUS_WORD:    register_value = {31'b0, init_done};
      THRESHOLD_WORD: register_value = {{(32 - THRESHOLD_BITS){1'b0}}, threshold};
      BLOCKS_WORD:    register_value = blocks;
      TRAININGS_WORD: register_value = trainings;
      default:        register_value = '0;
    endcase
  end

  bpu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= register_value;
  end

  // --------------------------------------------------------------------------
  // THRESHOLD
  // --------------------------------------------------------------------------
  logic threshold_clk;

  // The gate is enabled by every access, so that the hold registers reach
  // only the data inputs and never the latch of the clock gate
  bpu_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (rst | access),
    .test_enable (test_mode),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
    end else if (hold_write & (hold_address == THRESHOLD_WORD)) begin
      threshold <= hold_data;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  logic blocks_clk;
  logic trainings_clk;

  bpu_clock_gate u_blocks_gate (
    .clk         (clk),
    .enable      (rst | block_event),
    .test_enable (test_mode),
    .gated_clk   (blocks_clk)
  );

  always_ff @(posedge blocks_clk) begin
    if (rst) begin
      blocks <= '0;
    end else begin
      blocks <= blocks + 1'b1;
    end
  end

  bpu_clock_gate u_trainings_gate (
    .clk         (clk),
    .enable      (rst | train_event),
    .test_enable (test_mode),
    .gated_clk   (trainings_clk)
  );

  always_ff @(posedge trainings_clk) begin
    if (rst) begin
      trainings <= '0;
    end else begin
      trainings <= trainings + 1'b1;
    end
  end

endmodule
