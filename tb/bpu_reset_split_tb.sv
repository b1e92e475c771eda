// ----------------------------------------------------------------------------
// bpu_reset_split_tb.sv
// hresetn falling at an hclk edge: every mix of reset and next values
// ----------------------------------------------------------------------------
// hresetn may fall at any moment (interface, section 5.2), so at the hclk edge
// where it falls each register that samples it may take its reset value or
// its next value. A two-state simulation never splits them, so this bench
// makes each split by hand. A THRESHOLD write of a value V is started, and at
// one edge of its transfer (the target edge) hresetn is still sampled high,
// so every register takes its next value. Just after that edge hresetn falls,
// the write data on the bus changes, and the registers of the mix are forced
// to their reset values and released, which they keep until the next edge.
// After the fabric reset THRESHOLD must hold V or its old value (interface,
// section 4.5), and a later write and read must complete normally.
//
// Every target edge of the transfer, from its address phase to its
// completion, is run with every mix of the registers that sample hresetn.
`timescale 1ns/1ps

module bpu_reset_split_tb;

  import bpu_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real         CLK_PERIOD       = 1.25;
  localparam real         HCLK_PERIOD      = 2.5;
  localparam real         HCLK_PHASE       = 0.3;
  localparam real         DRIVE_DELAY      = 0.2;
  localparam real         SPLIT_DELAY      = 0.05;
  localparam int          FABRIC_RESET     = 8;
  localparam int          SETTLE_CYCLES    = 24;
  localparam int          TRANSFER_LIMIT   = 64;
  localparam logic [11:0] THRESHOLD_OFFSET = 12'h008;

  // Registers that sample hresetn, one bit of the mix each (or one for a
  // whole field), and their reset values
  localparam int          MIX_BITS         = 11;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk  = 1'b0;
  logic        hclk = 1'b0;
  logic        rst  = 1'b1;
  logic        hresetn = 1'b0;

  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic [THRESHOLD_BITS-1:0] threshold;

  assign hready = hreadyout;

  bpu_registers dut (
    .clk         (clk),
    .rst         (rst),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .test_mode   (1'b0),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .init_done   (1'b1),
    .block_event (1'b0),
    .train_event (1'b0),
    .threshold   (threshold)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int failures = 0;
  int runs     = 0;
  int edge_now = 0;
  int edge_failures [64];

  task automatic fail(input string message);
    failures++;
    edge_failures[edge_now % 64]++;
    if (failures <= 20)
      $display("SPLIT FAIL: %s", message);
  endtask

  // ==========================================================================
  // Bus
  // ==========================================================================
  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = '0;
  endtask

  // One transfer. Returns the response (0 OKAY, 1 ERROR) and the read data.
  task automatic transfer(input logic write, input logic [11:0] address,
                          input logic [31:0] data, output logic response,
                          output logic [31:0] read_value);
    int cycles;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'b010;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!hready && cycles < TRANSFER_LIMIT);
    #(DRIVE_DELAY);
    bus_idle();
    hwdata = data;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!hready && cycles < TRANSFER_LIMIT);
    if (cycles >= TRANSFER_LIMIT)
      fail("a transfer did not complete");
    response   = hresp;
    read_value = hrdata;
  endtask

  task automatic write_read(input logic [THRESHOLD_BITS-1:0] value, input string name);
    logic        response;
    logic [31:0] read_value;
    transfer(1'b1, THRESHOLD_OFFSET, 32'(value), response, read_value);
    if (response)
      fail($sformatf("%s: write of 0x%0h got ERROR", name, value));
    transfer(1'b0, THRESHOLD_OFFSET, '0, response, read_value);
    if (response)
      fail($sformatf("%s: read got ERROR", name));
    else if (read_value !== 32'(value))
      fail($sformatf("%s: read 0x%0h after a write of 0x%0h", name, read_value, value));
  endtask

  // ==========================================================================
  // Fabric reset
  // ==========================================================================
  // Released just after an hclk edge, as AHB-Lite releases HRESETn
  task automatic fabric_reset_end();
    repeat (FABRIC_RESET) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // The mix
  // ==========================================================================
  // Bit 0 to 2 state, 3 capture, 4 request, 5 and 6 settle_count, 7 hreadyout,
  // 8 hresp, 9 read_valid, 10 fabric_reset. A set bit takes the reset value.
  logic [2:0] mix_state;
  logic       mix_capture;
  logic       mix_request;
  logic [1:0] mix_settle;
  logic       mix_hreadyout;
  logic       mix_hresp;
  logic       mix_read_valid;
  logic       mix_fabric_reset;

  task automatic apply_mix(input int mix);
    mix_state        = dut.u_ahb_slave.state & ~3'(mix);
    mix_capture      = mix[3]  ? 1'b0 : dut.u_ahb_slave.capture;
    mix_request      = mix[4]  ? 1'b0 : dut.u_ahb_slave.request;
    mix_settle       = dut.u_ahb_slave.settle_count | 2'(mix >> 5);
    mix_hreadyout    = mix[7]  ? 1'b1 : dut.u_ahb_slave.hreadyout;
    mix_hresp        = mix[8]  ? 1'b0 : dut.u_ahb_slave.hresp;
    mix_read_valid   = mix[9]  ? 1'b0 : dut.u_ahb_slave.read_valid;
    mix_fabric_reset = mix[10] ? 1'b1 : dut.u_ahb_slave.fabric_reset;
    force dut.u_ahb_slave.state[0]     = mix_state[0];
    force dut.u_ahb_slave.state[1]     = mix_state[1];
    force dut.u_ahb_slave.state[2]     = mix_state[2];
    force dut.u_ahb_slave.capture      = mix_capture;
    force dut.u_ahb_slave.request      = mix_request;
    force dut.u_ahb_slave.settle_count = mix_settle;
    force dut.u_ahb_slave.hreadyout    = mix_hreadyout;
    force dut.u_ahb_slave.hresp        = mix_hresp;
    force dut.u_ahb_slave.read_valid   = mix_read_valid;
    force dut.u_ahb_slave.fabric_reset = mix_fabric_reset;
    #0;
    release dut.u_ahb_slave.state[0];
    release dut.u_ahb_slave.state[1];
    release dut.u_ahb_slave.state[2];
    release dut.u_ahb_slave.capture;
    release dut.u_ahb_slave.request;
    release dut.u_ahb_slave.settle_count;
    release dut.u_ahb_slave.hreadyout;
    release dut.u_ahb_slave.hresp;
    release dut.u_ahb_slave.read_valid;
    release dut.u_ahb_slave.fabric_reset;
  endtask

  // A THRESHOLD write of value, cut at the target edge (0 is its address
  // phase) by a fabric reset with the given mix. Returns 0 when the write
  // completed before the target edge.
  task automatic cut_write(input logic [THRESHOLD_BITS-1:0] value, input int target,
                           input int mix, output bit cut);
    int edges;
    cut = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = THRESHOLD_OFFSET;
    hsize  = 3'b010;
    edges  = 0;
    while (!cut) begin
      @(posedge hclk);
      if (edges == target) begin
        #(SPLIT_DELAY);
        hresetn = 1'b0;
        apply_mix(mix);
        bus_idle();
        hwdata = ~32'(value);
        cut = 1'b1;
      end else if (edges > 0 && hready) begin
        // The write completed before the target edge
        #(DRIVE_DELAY);
        bus_idle();
        return;
      end else begin
        #(DRIVE_DELAY);
        if (edges == 0) begin
          bus_idle();
          hwdata = 32'(value);
        end
      end
      edges++;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    for (int index = 0; index < 64; index++)
      edge_failures[index] = 0;
  end

  initial begin
    logic [THRESHOLD_BITS-1:0] old_value;
    logic [THRESHOLD_BITS-1:0] new_value;
    logic [THRESHOLD_BITS-1:0] seen;
    logic                      response;
    logic [31:0]               read_value;
    bit                        cut;
    int                        target;
    int                        cut_targets;
    int                        seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Both resets, then a first value
    repeat (16) @(posedge clk);
    #(DRIVE_DELAY);
    rst = 1'b0;
    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    old_value = 14'h0155;
    write_read(old_value, "first write");

    target      = 0;
    cut_targets = 0;
    forever begin
      cut      = 1'b0;
      edge_now = target;
      for (int mix = 0; mix < (1 << MIX_BITS); mix++) begin
        new_value = 14'($urandom) | 14'h2000;
        if (new_value == old_value)
          new_value = ~old_value;
        cut_write(new_value, target, mix, cut);
        if (!cut)
          break;
        runs++;
        fabric_reset_end();
        repeat (SETTLE_CYCLES) @(posedge hclk);
        transfer(1'b0, THRESHOLD_OFFSET, '0, response, read_value);
        seen = read_value[THRESHOLD_BITS-1:0];
        if (response)
          fail($sformatf("edge %0d, mix 0x%03h: read after the reset got ERROR", target, mix));
        else if (seen !== old_value && seen !== new_value)
          fail($sformatf("edge %0d, mix 0x%03h: THRESHOLD 0x%0h, written 0x%0h, old 0x%0h",
                         target, mix, seen, new_value, old_value));
        if (threshold !== seen)
          fail($sformatf("edge %0d, mix 0x%03h: threshold 0x%0h, read 0x%0h",
                         target, mix, threshold, seen));
        old_value = 14'($urandom);
        write_read(old_value, $sformatf("edge %0d, mix 0x%03h, write after the reset", target, mix));
      end
      if (!cut)
        break;
      cut_targets++;
      target++;
    end

    $display("bpu_reset_split_tb: %0d edges of a THRESHOLD write, %0d mixes each, %0d runs",
             cut_targets, 1 << MIX_BITS, runs);
    if (cut_targets < 4)
      fail($sformatf("only %0d edges of the write were cut", cut_targets));
    for (int index = 0; index < 64; index++)
      if (edge_failures[index] > 0)
        $display("bpu_reset_split_tb: edge %0d: %0d failed runs", index, edge_failures[index]);
    if (failures == 0)
      $display("SPLIT PASS");
    else
      $display("SPLIT FAIL: %0d failures", failures);
    $finish;
  end

endmodule
