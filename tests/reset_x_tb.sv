// Four-state reset testbench of the engine top

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int HIGH_PS = 444;
  localparam int LOW_PS = 445;
  localparam int IDLE_CYCLES = 3;
  localparam int RESET_CYCLES = 5;
  localparam int CHECK_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [3:0]   rr_credit;
  logic         wr_valid;
  logic         dsc_ready;
  logic         cpl_valid;
  logic [7:0]   scan_out;
  logic [511:0] wr_data;
  logic [33:0]  wr_addr;
  logic [63:0]  cpl_data;

  // Hold every input quiet and scan off, so that only the reset sets the state
  sge_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rr0_valid  (1'b0),
    .rr0_data   ('0),
    .rr0_tag    ('0),
    .rr0_credit (rr_credit[0]),
    .rr1_valid  (1'b0),
    .rr1_data   ('0),
    .rr1_tag    ('0),
    .rr1_credit (rr_credit[1]),
    .rr2_valid  (1'b0),
    .rr2_data   ('0),
    .rr2_tag    ('0),
    .rr2_credit (rr_credit[2]),
    .rr3_valid  (1'b0),
    .rr3_data   ('0),
    .rr3_tag    ('0),
    .rr3_credit (rr_credit[3]),
    .wr_valid   (wr_valid),
    .wr_ready   (1'b1),
    .wr_data    (wr_data),
    .wr_addr    (wr_addr),
    .dsc_valid  (1'b0),
    .dsc_ready  (dsc_ready),
    .dsc_data   ('0),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'b1),
    .cpl_data   (cpl_data),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always begin
    #(LOW_PS) clk = 1'b1;
    #(HIGH_PS) clk = 1'b0;
  end

  string names [8] = '{"rr0_credit", "rr1_credit", "rr2_credit", "rr3_credit",
                       "dsc_ready", "cpl_valid", "wr_valid", "scan_out"};
  int first_unknown [8];
  int unknown_cycles [8];

  function automatic logic [7:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(wr_valid), $isunknown(cpl_valid), $isunknown(dsc_ready),
            $isunknown(rr_credit[3]), $isunknown(rr_credit[2]), $isunknown(rr_credit[1]), $isunknown(rr_credit[0])};
  endfunction

  initial begin
    logic [7:0] unknown;
    int failures;

    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    // Start from unknown state, then hold rst_n low for the minimum length
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset_x_tb: outputs before reset: credits %b dsc_ready %b cpl_valid %b wr_valid %b scan_out %b",
             rr_credit, dsc_ready, cpl_valid, wr_valid, scan_out);
    #1 rst_n = 1'b0;
    $display("reset_x_tb: rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("reset_x_tb: rst_n high, outputs at release: credits %b dsc_ready %b cpl_valid %b wr_valid %b scan_out %b",
             rr_credit, dsc_ready, cpl_valid, wr_valid, scan_out);

    // Look for unknowns in every cycle from the release on, just ahead of each edge
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      #(LOW_PS - 1);
      unknown = unknown_now();
      for (int index = 0; index < 8; index++) begin
        if (unknown[index]) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
    end

    failures = 0;
    foreach (names[index]) begin
      $display("reset_x_tb: %s unknown in %0d of %0d cycles%s", names[index], unknown_cycles[index], CHECK_CYCLES,
               first_unknown[index] < 0 ? "" : $sformatf(", first %0d cycles after the release", first_unknown[index]));
      if (unknown_cycles[index] != 0) failures++;
    end
    $display("reset_x_tb: after %0d cycles: credits %b dsc_ready %b cpl_valid %b wr_valid %b scan_out %b",
             CHECK_CYCLES, rr_credit, dsc_ready, cpl_valid, wr_valid, scan_out);
    if (failures == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
      $error("%0d control outputs were unknown after reset", failures);
    end
    $finish;
  end

endmodule
