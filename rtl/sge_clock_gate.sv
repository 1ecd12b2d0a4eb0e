// Clock gate wrapper

module sge_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  logic enable;

  // Open the gate during reset so that gated registers see it
  assign enable = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
