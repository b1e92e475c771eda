// ----------------------------------------------------------------------------
// bpu_xcheck_tb.sv
// Four-state check of the top-level outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bpu_xcheck_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real         CLK_PERIOD      = 1.25;
  localparam real         HCLK_PERIOD     = 2.5;
  localparam real         HCLK_PHASE      = 0.3;
  localparam int          CORE_MINIMUM    = 16;
  localparam int          FABRIC_MINIMUM  = 8;
  localparam int          CORE_RESET      = 32;
  localparam int          FABRIC_RESET    = 10;
  localparam int          ROUNDS          = 24;
  localparam int          BATCH           = 8;
  localparam int          ADDRESSES       = 6;
  localparam real         WATCHDOG_NS     = 20000.0;

  localparam logic [11:0] ID_OFFSET        = 12'h000;
  localparam logic [11:0] STATUS_OFFSET    = 12'h004;
  localparam logic [11:0] THRESHOLD_OFFSET = 12'h008;
  localparam logic [11:0] BLOCKS_OFFSET    = 12'h00c;
  localparam logic [11:0] TRAININGS_OFFSET = 12'h010;
  localparam logic [11:0] UNMAPPED_OFFSET  = 12'h014;
  localparam logic [31:0] ID_VALUE         = 32'h4250_5501;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk  = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;

  logic        fetch_valid;
  logic        fetch_ready;
  logic [42:0] fetch_addr;
  logic [7:0]  fetch_mask;
  logic [5:0]  fetch_tag;

  logic        pred_valid;
  logic [5:0]  pred_tag;
  logic [7:0]  pred_taken;

  logic        upd_valid;
  logic        upd_ready;
  logic [5:0]  upd_tag;
  logic [2:0]  upd_slot;
  logic        upd_taken;
  logic        upd_mispredict;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  bpu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_addr     (fetch_addr),
    .fetch_mask     (fetch_mask),
    .fetch_tag      (fetch_tag),
    .pred_valid     (pred_valid),
    .pred_tag       (pred_tag),
    .pred_taken     (pred_taken),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_tag        (upd_tag),
    .upd_slot       (upd_slot),
    .upd_taken      (upd_taken),
    .upd_mispredict (upd_mispredict),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int    cycle       = 0;
  int    error_count = 0;
  int    seed        = 1;
  string unchecked   = "";

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string reason);
    error_count++;
    if (error_count <= 20)
      $display("XCHECK FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, reason);
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================
  // Each domain is checked once its reset has been low for the minimum
  // length, so the reset values are checked as well. An output named in
  // +unchecked= is left out.
  bit core_checking   = 1'b0;
  bit fabric_checking = 1'b0;
  int core_samples    = 0;
  int fabric_samples  = 0;
  int unknown_count   = 0;

  function automatic bit listed(input string name);
    int start;
    start = 0;
    for (int i = 0; i <= unchecked.len(); i++) begin
      if (i == unchecked.len() || unchecked.substr(i, i) == ",") begin
        if (i > start && unchecked.substr(start, i - 1) == name)
          return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_output(input string name, input bit unknown);
    if (unknown && !listed(name)) begin
      unknown_count++;
      fail($sformatf("%s is unknown", name));
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      check_output("fetch_ready", $isunknown(fetch_ready));
      check_output("upd_ready",   $isunknown(upd_ready));
      check_output("pred_valid",  $isunknown(pred_valid));
      check_output("pred_tag",    $isunknown(pred_tag));
      check_output("pred_taken",  $isunknown(pred_taken));
      check_output("scan_out",    $isunknown(scan_out));
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking) begin
      fabric_samples++;
      check_output("hreadyout", $isunknown(hreadyout));
      check_output("hresp",     $isunknown(hresp));
      check_output("hrdata",    $isunknown(hrdata));
    end
  end

  // ==========================================================================
  // Prediction monitor
  // ==========================================================================
  logic [7:0] tag_prediction [64];
  bit         tag_returned   [64];
  int         blocks_accepted = 0;
  int         predictions     = 0;

  always @(negedge clk) begin
    if (core_checking && pred_valid === 1'b1) begin
      predictions++;
      tag_prediction[pred_tag] = pred_taken;
      tag_returned[pred_tag]   = 1'b1;
    end
  end

  // ==========================================================================
  // Fetch and update ports
  // ==========================================================================
  task automatic fetch_idle();
    fetch_valid = 1'b0;
    fetch_addr  = '0;
    fetch_mask  = '0;
    fetch_tag   = '0;
  endtask

  task automatic update_idle();
    upd_valid      = 1'b0;
    upd_tag        = '0;
    upd_slot       = '0;
    upd_taken      = 1'b0;
    upd_mispredict = 1'b0;
  endtask

  // Called after a falling edge of clk, returns after the falling edge that
  // follows acceptance
  task automatic fetch_block(input logic [42:0] address, input logic [7:0] mask, input int tag);
    fetch_valid = 1'b1;
    fetch_addr  = address;
    fetch_mask  = mask;
    fetch_tag   = 6'(tag);
    tag_returned[tag] = 1'b0;
    while (fetch_ready !== 1'b1)
      @(negedge clk);
    blocks_accepted++;
    @(negedge clk);
    fetch_idle();
  endtask

  task automatic send_update(input int tag, input int slot, input logic taken, input logic mispredict);
    upd_valid      = 1'b1;
    upd_tag        = 6'(tag);
    upd_slot       = 3'(slot);
    upd_taken      = taken;
    upd_mispredict = mispredict;
    while (upd_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    update_idle();
  endtask

  task automatic wait_ready();
    int limit;
    limit = cycle + 400;
    while (fetch_ready !== 1'b1 && cycle < limit)
      @(negedge clk);
    if (fetch_ready !== 1'b1)
      fail("fetch_ready did not rise after the core reset");
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  task automatic bus_idle();
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = '0;
  endtask

  // One NONSEQ word transfer. The response is taken in the data-phase cycle
  // with hreadyout at 1.
  task automatic bus_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
    int limit;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'b010;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    limit  = 100;
    while (hreadyout !== 1'b1 && limit > 0) begin
      @(negedge hclk);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("AHB transfer to 0x%03h did not complete", address));
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic bus_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit          error;
    bus_transfer(address, 1'b0, '0, rdata, error);
    if (error)
      fail($sformatf("read of %s answered ERROR", name));
    else if (rdata !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, rdata, expected));
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] rdata;
    bit          error;
    bus_transfer(address, 1'b1, data, rdata, error);
    if (error)
      fail($sformatf("write of %s answered ERROR", name));
  endtask

  task automatic bus_error(input logic [11:0] address, input string name);
    logic [31:0] rdata;
    bit          error;
    bus_transfer(address, 1'b0, '0, rdata, error);
    if (!error)
      fail($sformatf("%s not answered with ERROR", name));
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // A few addresses reused with random outcomes take slots through every bias
  // state into the perceptron, so that training and the stack are exercised.
  logic [42:0] address_pool [ADDRESSES];

  function automatic logic [42:0] random_address();
    logic [31:0] low;
    logic [31:0] high;
    low  = $random(seed);
    high = $random(seed);
    return {high[10:0], low};
  endfunction

  function automatic logic [7:0] random_mask();
    logic [31:0] word;
    word = $random(seed);
    if (word[31:29] == 3'b000)
      return 8'h00;
    return word[7:0] | (8'h01 << word[10:8]);
  endfunction

  logic [42:0] batch_address [BATCH];
  logic [7:0]  batch_mask    [BATCH];
  int          batch_tag     [BATCH];

  task automatic fetch_batch(input int round);
    int pick;
    for (int i = 0; i < BATCH; i++) begin
      pick             = $unsigned($random(seed)) % ADDRESSES;
      batch_address[i] = address_pool[pick];
      batch_mask[i]    = random_mask();
      batch_tag[i]     = (round * BATCH + i) % 64;
      fetch_block(batch_address[i], batch_mask[i], batch_tag[i]);
    end
  endtask

  // One outcome for each executed slot of each block of a batch
  logic [7:0] update_mask [BATCH];
  int         update_tag  [BATCH];

  task automatic update_batch();
    logic [31:0] word;
    logic [7:0]  prediction;
    int          limit;
    for (int i = 0; i < BATCH; i++) begin
      limit = cycle + 40;
      while (!tag_returned[update_tag[i]] && cycle < limit)
        @(negedge clk);
      if (!tag_returned[update_tag[i]])
        fail($sformatf("no prediction for tag %0d", update_tag[i]));
      prediction = tag_prediction[update_tag[i]];
      for (int slot = 0; slot < 8; slot++) begin
        if (update_mask[i][slot]) begin
          word = $random(seed);
          send_update(update_tag[i], slot, word[0], word[0] != prediction[slot]);
          if (prediction[slot])
            break;
        end
      end
    end
  endtask

  // Outcomes of one batch are sent while the next batch is fetched
  task automatic run_traffic();
    fetch_batch(0);
    for (int round = 1; round <= ROUNDS; round++) begin
      for (int i = 0; i < BATCH; i++) begin
        update_mask[i] = batch_mask[i];
        update_tag[i]  = batch_tag[i];
      end
      fork
        update_batch();
        if (round < ROUNDS)
          fetch_batch(round);
      join
    end
  endtask

  task automatic run_registers();
    bus_read(ID_OFFSET, ID_VALUE, "ID");
    bus_read(STATUS_OFFSET, 32'h1, "STATUS");
    bus_write(THRESHOLD_OFFSET, 32'd40, "THRESHOLD");
    bus_read(THRESHOLD_OFFSET, 32'd40, "THRESHOLD");
    bus_error(UNMAPPED_OFFSET, "read of an unmapped offset");
    bus_read(ID_OFFSET, ID_VALUE, "ID");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : main
    logic [31:0] rdata;
    bit          error;
    string       left_out;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("unchecked=%s", unchecked));
    left_out = unchecked;
    if (left_out == "")
      left_out = "none";
    $display("bpu_xcheck_tb: seed %0d, outputs left out: %s", seed, left_out);
    for (int i = 0; i < ADDRESSES; i++)
      address_pool[i] = random_address();

    // Every register and memory starts unknown. Both resets are applied
    // from time 0, with the clocks running and the test inputs held at 0.
    rst_n   = 1'b0;
    hresetn = 1'b0;
    fetch_idle();
    update_idle();
    bus_idle();

    fork
      begin
        repeat (CORE_MINIMUM) @(posedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (FABRIC_MINIMUM) @(posedge hclk);
        fabric_checking = 1'b1;
      end
    join_none

    // hresetn is released just after a rising edge of hclk
    repeat (FABRIC_RESET) @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;

    // A transfer during the core reset is answered with ERROR
    bus_error(ID_OFFSET, "read during the core reset");

    // rst_n is released between clock edges
    while (cycle < CORE_RESET)
      @(negedge clk);
    #(0.2);
    rst_n = 1'b1;

    wait_ready();
    @(negedge clk);
    fork
      run_traffic();
      run_registers();
    join

    // Counters at a quiet time
    repeat (20) @(negedge clk);
    bus_read(BLOCKS_OFFSET, 32'(predictions), "BLOCKS");
    bus_transfer(TRAININGS_OFFSET, 1'b0, '0, rdata, error);
    if (error)
      fail("read of TRAININGS answered ERROR");
    else if (rdata == 0)
      fail("no training took place");
    if (predictions != blocks_accepted)
      fail($sformatf("%0d predictions for %0d blocks", predictions, blocks_accepted));

    $display("bpu_xcheck_tb: %0d blocks, %0d trainings, %0d clk and %0d hclk samples",
             blocks_accepted, rdata, core_samples, fabric_samples);
    if (error_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d failures, %0d unknown outputs", error_count, unknown_count);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $display("XCHECK FAIL %0d failures, %0d unknown outputs", error_count, unknown_count);
    $finish;
  end

endmodule
