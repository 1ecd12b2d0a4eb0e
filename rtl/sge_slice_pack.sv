// Slice packing into partial lines

module sge_slice_pack
  import sge_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     line_valid,
  input  logic                     line_flush,
  input  logic [SLOT_BITS-1:0]     line_slot,
  input  logic [COUNT_BITS-1:0]    line_count,
  input  logic                     line_forward,
  input  logic [LINE_BITS-1:0]     line_data,
  output logic                     pack_free,
  output logic                     emit_valid,
  output logic [LINE_BITS-1:0]     emit_data,
  output logic [SLOT_BITS-1:0]     emit_slot,
  output logic [COUNT_BITS-1:0]    emit_count,
  output logic                     emit_last
);

  // Lane groups of four bits per element, 64 bits in all
  localparam int LANE_GROUPS = 8;
  localparam int LANE_WIDTH = ELEMENT_BITS / LANE_GROUPS;

  logic [OPEN_BATCHES-1:0][COUNT_BITS-1:0]               slot_sums;
  logic [COUNT_BITS-1:0]                                 forward_sum;
  logic [3:0]                                            line_residual;
  logic [ELEMENTS-2:0]                                   line_below;
  logic [COUNT_BITS-1:0]                                 residual_sum;
  logic                                                  line_emit;
  logic [3:0]                                            line_residual_next;
  logic [COUNT_BITS-1:0]                                 line_out_count;
  logic                                                  line_merge;
  logic                                                  pack_clock;
  logic                                                  pack_valid;
  logic                                                  pack_flush;
  logic                                                  pack_merge;
  logic                                                  pack_emit;
  logic [SLOT_BITS-1:0]                                  pack_slot;
  logic [3:0]                                            pack_residual_next;
  logic [COUNT_BITS-1:0]                                 pack_count;
  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0]                 pack_data;
  logic [OPEN_BATCHES-1:0][3:0]                          slot_residual;
  logic [OPEN_BATCHES-1:0][ELEMENTS-2:0][ELEMENT_BITS-1:0] partial_lines;
  logic [ELEMENTS-2:0][ELEMENT_BITS-1:0]                 partial_selected;
  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0]                 merged_line;
  logic [ELEMENTS-2:0][ELEMENT_BITS-1:0]                 remainder_line;
  logic                                                  emit_clock;

  // Add the count to each residual.
  // A line of the same slot in the pack stage forwards its new residual.
  for (genvar s = 0; s < OPEN_BATCHES; s++) begin : g_sum
    assign slot_sums[s] = COUNT_BITS'(slot_residual[s]) + line_count;
  end

  assign forward_sum = COUNT_BITS'(pack_residual_next) + line_count;

  always_comb begin
    line_residual = '0;
    residual_sum = '0;
    for (int s = 0; s < OPEN_BATCHES; s++) begin
      if (line_slot == SLOT_BITS'(s)) begin
        line_residual = slot_residual[s];
        residual_sum = slot_sums[s];
      end
    end
    if (line_forward) begin
      line_residual = pack_residual_next;
      residual_sum = forward_sum;
    end
  end

  // Decode the residual a cycle early
  for (genvar x = 0; x < ELEMENTS - 1; x++) begin : g_below
    assign line_below[x] = line_residual > 4'(x);
  end

  assign line_emit = line_flush || residual_sum[COUNT_BITS-1];
  assign line_residual_next = line_flush ? 4'd0 : residual_sum[3:0];
  assign line_out_count = line_flush ? COUNT_BITS'(line_residual) : COUNT_BITS'(ELEMENTS);
  assign line_merge = !line_flush && line_count != '0;

  // Register the compacted line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= line_valid;
    end
  end

  sge_clock_gate u_pack_gate (
    .clk     (clk),
    .en      (line_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    pack_flush <= line_flush;
    pack_merge <= line_merge;
    pack_slot <= line_slot;
    pack_residual_next <= line_residual_next;
    pack_count <= line_out_count;
    pack_data <= line_data;
  end

  // Select the slot's partial line
  always_comb begin
    partial_selected = '0;
    for (int s = 0; s < OPEN_BATCHES; s++) begin
      if (pack_slot == SLOT_BITS'(s)) begin
        partial_selected = partial_lines[s];
      end
    end
  end

  // Rotate and merge by lane group.
  // Each group has its own copy of the residual, kept through synthesis, so that no copy drives more than 64 mux bits.
  for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_lane
    (* keep *) logic [3:0]                 residual;
    (* keep *) logic [ELEMENTS-2:0]        below;
    (* keep *) logic                       emit;
    logic [ELEMENTS-1:0][LANE_WIDTH-1:0]   lane_line;
    logic [ELEMENTS-2:0][LANE_WIDTH-1:0]   lane_partial;
    logic [ELEMENTS-1:0][LANE_WIDTH-1:0]   lane_merged;
    logic [ELEMENTS-2:0][LANE_WIDTH-1:0]   lane_remainder;

    (* keep *)
    always_ff @(posedge pack_clock) begin
      residual <= line_residual;
      below <= line_below;
      emit <= line_emit;
    end

    if (g == 0) begin : g_control
      assign pack_emit = emit;
    end

    for (genvar x = 0; x < ELEMENTS; x++) begin : g_element
      assign lane_line[x] = pack_data[x][LANE_WIDTH*g +: LANE_WIDTH];
      assign merged_line[x][LANE_WIDTH*g +: LANE_WIDTH] = lane_merged[x];
    end

    for (genvar x = 0; x < ELEMENTS - 1; x++) begin : g_partial
      assign lane_partial[x] = partial_selected[x][LANE_WIDTH*g +: LANE_WIDTH];
      assign remainder_line[x][LANE_WIDTH*g +: LANE_WIDTH] = lane_remainder[x];
    end

    sge_slice_pack_lane #(
      .WIDTH (LANE_WIDTH)
    ) u_lane (
      .residual  (residual),
      .below     (below),
      .emit      (emit),
      .line      (lane_line),
      .partial   (lane_partial),
      .merged    (lane_merged),
      .remainder (lane_remainder)
    );
  end

  assign pack_free = pack_valid && !pack_emit;

  // Update the slot's residual and partial line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_residual <= '0;
    end else begin
      for (int s = 0; s < OPEN_BATCHES; s++) begin
        if (pack_valid && pack_slot == SLOT_BITS'(s)) begin
          slot_residual[s] <= pack_residual_next;
        end
      end
    end
  end

  for (genvar s = 0; s < OPEN_BATCHES; s++) begin : g_slot
    logic                                  partial_clock;
    logic [ELEMENTS-2:0][ELEMENT_BITS-1:0] partial;

    sge_clock_gate u_partial_gate (
      .clk     (clk),
      .en      (pack_valid && pack_merge && pack_slot == SLOT_BITS'(s)),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
      partial <= remainder_line;
    end

    assign partial_lines[s] = partial;
  end

  // Register the emitted line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= pack_valid && pack_emit;
    end
  end

  sge_clock_gate u_emit_gate (
    .clk     (clk),
    .en      (pack_valid && pack_emit),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (emit_clock)
  );

  always_ff @(posedge emit_clock) begin
    emit_data <= merged_line;
    emit_slot <= pack_slot;
    emit_count <= pack_count;
    emit_last <= pack_flush;
  end

endmodule
