// ----------------------------------------------------------------------------
// bpu_bias_detector.sv
// Per-slot bias state table
// ----------------------------------------------------------------------------
module bpu_bias_detector
  import bpu_pkg::*;
(
  input  logic                 clk,

  input  logic                 read_valid,
  input  logic [5:0]           read_row,
  input  logic [1:0]           read_field,
  output logic [2*SLOTS-1:0]   read_state,

  input  logic                 set_valid,
  input  logic [BIAS_BITS-1:0] set_index,
  input  logic [2:0]           set_slot,
  input  logic                 set_taken,

  input  logic                 init_valid,
  input  logic [5:0]           init_row
);

  logic [63:0] read_data;
  logic [5:0]  set_bit;
  logic        write_enable;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Bit 16f + 2k for taken, 16f + 2k + 1 for not taken
  assign set_bit = {set_index[1:0], set_slot, ~set_taken};

  // Write port, set only
  assign write_enable = init_valid | set_valid;

  always_comb begin
    if (init_valid) begin
      write_addr = init_row;
      write_data = '0;
      write_mask = '1;
    end else begin
      write_addr = set_index[7:2];
      write_data = '1;
      write_mask = 64'd1 << set_bit;
    end
  end

  bpu_ram_64x64 u_ram (
    .clk          (clk),
    .read_enable  (read_valid),
    .read_addr    (read_row),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // F1 field select
  assign read_state = read_data[16*read_field +: 16];

endmodule
