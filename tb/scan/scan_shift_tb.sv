// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift bench of one level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  logic clk = 1'b0;

  // Sizes, scan ports and the level's instance, written by the generator
  `include "scan_shift_dut.svh"

  logic [CHAINS-1:0] stimulus [CYCLES];
  integer            out_file;

  // Shift at 100 MHz. Each cycle samples scan_out and drives scan_in while
  // the clock is low, so sample n follows n rising edges.
  initial begin
    $readmemb("scan_shift_in.mem", stimulus);
    out_file = $fopen("scan_shift_out.txt", "w");
    scan_in  = '0;

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      #2.5;
      $fdisplay(out_file, "%b", scan_out);
      if (cycle < CYCLES) begin
        scan_in = stimulus[cycle];
      end
      #2.5 clk = 1'b1;
      #5   clk = 1'b0;
    end

    $fclose(out_file);
    $display("scan shift done: %0d cycles", CYCLES);
    $finish;
  end

endmodule
