// Slice compaction network

module sge_slice_compact
  import sge_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      prefix_valid,
  input  logic                      prefix_flush,
  input  logic [SLOT_BITS-1:0]      prefix_slot,
  input  logic [ELEMENTS-1:0]       prefix_select,
  input  logic [ELEMENTS-1:0][1:0]  prefix_low,
  input  logic [ELEMENTS-1:0][2:0]  prefix_window,
  input  logic [LINE_BITS-1:0]      prefix_data,
  output logic                      compact_valid,
  output logic                      compact_flush,
  output logic [SLOT_BITS-1:0]      compact_slot,
  output logic [COUNT_BITS-1:0]     compact_count,
  output logic                      compact_forward,
  output logic [LINE_BITS-1:0]      compact_data
);

  logic [ELEMENTS-1:0][3:0]              eights;
  logic [ELEMENTS-1:0][COUNT_BITS-1:0]   zeros;
  logic [ELEMENTS-1:0][3:0]              shift;
  logic [COUNT_BITS-1:0]                 count;
  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0] level1_data;
  logic [ELEMENTS-1:0]                   level1_select;
  logic [ELEMENTS-1:0][3:0]              level1_shift;
  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0] level2_data;
  logic [ELEMENTS-1:0]                   level2_select;
  logic [ELEMENTS-1:0][3:0]              level2_shift;
  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0] half_data;
  logic [ELEMENTS-1:0]                   half_select;
  logic [ELEMENTS-1:0][3:2]              half_shift;
  logic [ELEMENTS-1:0][3:0]              half_shift_wide;
  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0] level3_data;
  logic [ELEMENTS-1:0]                   level3_select;
  logic [ELEMENTS-1:0][3:0]              level3_shift;
  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0] level4_data;
  logic [ELEMENTS-1:0]                   level4_select;
  logic [ELEMENTS-1:0][3:0]              level4_shift;
  logic                                  half_clock;

  // Finish the prefix sum
  for (genvar i = 0; i < ELEMENTS; i++) begin : g_prefix
    if (i >= 4) begin : g_eight
      assign eights[i] = 4'(prefix_window[i]) + 4'(prefix_window[i-4]);
    end else begin : g_eight_edge
      assign eights[i] = 4'(prefix_window[i]);
    end

    if (i >= 8) begin : g_zero
      assign zeros[i] = COUNT_BITS'(eights[i]) + COUNT_BITS'(eights[i-8]);
    end else begin : g_zero_edge
      assign zeros[i] = COUNT_BITS'(eights[i]);
    end

    if (i >= 1) begin : g_shift
      assign shift[i] = {zeros[i-1][3:2], prefix_low[i]};
    end else begin : g_shift_edge
      assign shift[i] = {2'b00, prefix_low[i]};
    end
  end

  assign count = COUNT_BITS'(ELEMENTS) - zeros[ELEMENTS-1];

  // Shift by one and two
  sge_slice_compact_level #(
    .DISTANCE  (1),
    .SHIFT_BIT (0)
  ) u_level1 (
    .in_data    (prefix_data),
    .in_select  (prefix_select),
    .in_shift   (shift),
    .out_data   (level1_data),
    .out_select (level1_select),
    .out_shift  (level1_shift)
  );

  sge_slice_compact_level #(
    .DISTANCE  (2),
    .SHIFT_BIT (1)
  ) u_level2 (
    .in_data    (level1_data),
    .in_select  (level1_select),
    .in_shift   (level1_shift),
    .out_data   (level2_data),
    .out_select (level2_select),
    .out_shift  (level2_shift)
  );

  // Register the half line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_valid <= 1'b0;
    end else begin
      compact_valid <= prefix_valid;
    end
  end

  sge_clock_gate u_half_gate (
    .clk     (clk),
    .en      (prefix_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (half_clock)
  );

  always_ff @(posedge half_clock) begin
    compact_flush <= prefix_flush;
    compact_slot <= prefix_slot;
    compact_count <= count;
    compact_forward <= compact_valid && compact_slot == prefix_slot;
    half_data <= level2_data;
    half_select <= level2_select;
    for (int x = 0; x < ELEMENTS; x++) begin
      half_shift[x] <= level2_shift[x][3:2];
    end
  end

  // Shift by four and eight
  for (genvar x = 0; x < ELEMENTS; x++) begin : g_shift
    assign half_shift_wide[x] = {half_shift[x], 2'b00};
  end

  sge_slice_compact_level #(
    .DISTANCE  (4),
    .SHIFT_BIT (2)
  ) u_level3 (
    .in_data    (half_data),
    .in_select  (half_select),
    .in_shift   (half_shift_wide),
    .out_data   (level3_data),
    .out_select (level3_select),
    .out_shift  (level3_shift)
  );

  sge_slice_compact_level #(
    .DISTANCE  (8),
    .SHIFT_BIT (3)
  ) u_level4 (
    .in_data    (level3_data),
    .in_select  (level3_select),
    .in_shift   (level3_shift),
    .out_data   (level4_data),
    .out_select (level4_select),
    .out_shift  (level4_shift)
  );

  assign compact_data = level4_data;

endmodule
