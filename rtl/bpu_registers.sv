// ----------------------------------------------------------------------------
// bpu_registers.sv
// AHB-Lite register block across hclk and clk
// ----------------------------------------------------------------------------
module bpu_registers
  import bpu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      test_mode,

  input  logic                      hsel,
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic [31:0]               hrdata,

  input  logic                      init_done,
  input  logic                      block_event,
  input  logic                      train_event,
  output logic [THRESHOLD_BITS-1:0] threshold
);

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------
  logic                      request;
  logic [2:0]                hold_address;
  logic                      hold_write;
  logic [THRESHOLD_BITS-1:0] hold_data;
  logic                      fabric_reset;
  logic                      acknowledge;
  logic [31:0]               read_data;
  logic                      core_reset;

  // --------------------------------------------------------------------------
  // hclk side
  // --------------------------------------------------------------------------
  bpu_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .request      (request),
    .hold_address (hold_address),
    .hold_write   (hold_write),
    .hold_data    (hold_data),
    .fabric_reset (fabric_reset),
    .acknowledge  (acknowledge),
    .read_data    (read_data),
    .core_reset   (core_reset)
  );

  // --------------------------------------------------------------------------
  // clk side
  // --------------------------------------------------------------------------
  bpu_register_file u_register_file (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .request      (request),
    .hold_address (hold_address),
    .hold_write   (hold_write),
    .hold_data    (hold_data),
    .fabric_reset (fabric_reset),
    .acknowledge  (acknowledge),
    .read_data    (read_data),
    .core_reset   (core_reset),
    .init_done    (init_done),
    .block_event  (block_event),
    .train_event  (train_event),
    .threshold    (threshold)
  );

endmodule
