// Slice mask prefix sum

module sge_slice_prefix
  import sge_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      mask_valid,
  input  logic                      mask_flush,
  input  logic [SLOT_BITS-1:0]      mask_slot,
  input  logic [LINE_BITS-1:0]      mask_data,
  input  logic [MASK_BITS-1:0]      mask_bits,
  output logic                      prefix_valid,
  output logic                      prefix_flush,
  output logic [SLOT_BITS-1:0]      prefix_slot,
  output logic [ELEMENTS-1:0]       prefix_select,
  output logic [ELEMENTS-1:0][1:0]  prefix_low,
  output logic [ELEMENTS-1:0][2:0]  prefix_window,
  output logic [LINE_BITS-1:0]      prefix_data
);

  logic [ELEMENTS-1:0][1:0] pairs;
  logic [ELEMENTS-1:0][2:0] quads;
  logic [ELEMENTS-1:0][1:0] octets;
  logic [ELEMENTS-1:0][1:0] totals;
  logic [ELEMENTS-1:0][1:0] low;
  logic                     stage_clock;

  // Count gaps in windows of two and four
  for (genvar i = 0; i < ELEMENTS; i++) begin : g_window
    if (i >= 1) begin : g_pair
      assign pairs[i] = 2'(!mask_bits[i]) + 2'(!mask_bits[i-1]);
    end else begin : g_pair_edge
      assign pairs[i] = 2'(!mask_bits[i]);
    end

    if (i >= 2) begin : g_quad
      assign quads[i] = 3'(pairs[i]) + 3'(pairs[i-2]);
    end else begin : g_quad_edge
      assign quads[i] = 3'(pairs[i]);
    end
  end

  // Finish the low shift bits.
  // The first compaction cycle needs them at once and finishes the upper bits itself.
  for (genvar i = 0; i < ELEMENTS; i++) begin : g_low
    if (i >= 4) begin : g_octet
      assign octets[i] = quads[i][1:0] + quads[i-4][1:0];
    end else begin : g_octet_edge
      assign octets[i] = quads[i][1:0];
    end

    if (i >= 8) begin : g_total
      assign totals[i] = octets[i] + octets[i-8];
    end else begin : g_total_edge
      assign totals[i] = octets[i];
    end
  end

  // Shift each element by the gaps below it
  assign low[0] = '0;

  for (genvar i = 1; i < ELEMENTS; i++) begin : g_shift
    assign low[i] = totals[i-1];
  end

  // Register the stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= mask_valid;
    end
  end

  sge_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (mask_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    prefix_flush <= mask_flush;
    prefix_slot <= mask_slot;
    prefix_select <= mask_bits;
    prefix_low <= low;
    prefix_window <= quads;
    prefix_data <= mask_data;
  end

endmodule
