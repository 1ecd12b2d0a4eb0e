// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int WINDOW = 256;
  localparam realtime HALF_PERIOD = 5.0;

  logic       clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = 'x;
  wire  [7:0] scan_out;

  // Device, chain lengths and polarities, written from the netlist
  `include "scan_dut.svh"

  always #(HALF_PERIOD) clk = ~clk;

  bit pattern [CHAINS][$];
  int first_known [CHAINS];
  int right [CHAINS];
  int longest;
  int failures;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      first_known[chain] = -1;
      right[chain] = 0;
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end

    // Shift random bits in while the chains still hold unknowns, and compare what leaves them
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom());
        scan_in[chain] = value;
        pattern[chain].push_back(value);
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + WINDOW
            && scan_out[chain] === (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
          right[chain]++;
        end
      end
      if (cycle % 1000 == 0) $display("scan_shift_tb: cycle %0d of %0d", cycle, longest + WINDOW);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d invert %0d first known %0d right %0d of %0d",
               chain, LENGTH[chain], INVERT[chain], first_known[chain], right[chain], WINDOW);
      if (first_known[chain] != LENGTH[chain] || right[chain] != WINDOW) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d chains failed", failures);
    end
    $finish;
  end

endmodule
