// ----------------------------------------------------------------------------
// bpu_tag_table.sv
// Per-tag table of predicted blocks
// ----------------------------------------------------------------------------
module bpu_tag_table
  import bpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  input  logic                    clear_valid,
  input  logic [$clog2(TAGS)-1:0] clear_tag,

  input  logic                    write_valid,
  input  logic [$clog2(TAGS)-1:0] write_tag,
  input  logic [BIAS_BITS-1:0]    write_bias_index,
  input  logic [SLOTS-1:0]        write_perceptron,
  input  logic [SLOTS-1:0]        write_margin,

  input  logic [$clog2(TAGS)-1:0] read_tag,
  output logic                    read_valid,
  output logic [BIAS_BITS-1:0]    read_bias_index,
  output logic [SLOTS-1:0]        read_perceptron,
  output logic [SLOTS-1:0]        read_margin
);

  localparam int DATA_BITS = BIAS_BITS + 2 * SLOTS;

  logic [TAGS-1:0]                valid;
  logic [TAGS-1:0]                clear;
  logic [TAGS-1:0]                write;
  logic [TAGS-1:0][DATA_BITS-1:0] data;

  assign clear = clear_valid ? TAGS'(1) << clear_tag : '0;
  assign write = write_valid ? TAGS'(1) << write_tag : '0;

  // Valid bits
  // The clear of a newly accepted block wins over the write of the old one.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid | write) & ~clear;
    end
  end

  // Entries
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_entry
    logic                 entry_clk;
    logic [DATA_BITS-1:0] entry_data;

    bpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[tag]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {write_bias_index, write_perceptron, write_margin};
    end

    assign data[tag] = entry_data;
  end

  // Read by update tag
  assign read_valid = valid[read_tag];
  assign {read_bias_index, read_perceptron, read_margin} = data[read_tag];

endmodule
