// Select slice

module sge_slice
  import sge_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  input  logic                     rr_valid,
  input  logic [LINE_BITS-1:0]     rr_data,
  input  logic [TAG_BITS-1:0]      rr_tag,
  output logic                     rr_credit,
  input  logic                     wq_valid,
  input  logic [1:0]               wq_kind,
  input  logic [SLOT_BITS-1:0]     wq_slot,
  input  logic [TAG_BITS-1:0]      wq_tag,
  input  logic [WQ_COUNT_BITS-1:0] wq_count,
  output logic                     wq_ready,
  output logic                     ol_valid,
  output logic                     ol_more,
  output logic [LINE_BITS-1:0]     ol_data,
  output logic [SLOT_BITS-1:0]     ol_slot,
  output logic [COUNT_BITS-1:0]    ol_count,
  output logic                     ol_last,
  input  logic                     ol_grant,
  output logic                     st_tag_error,
  output logic                     st_credit_error
);

  // Reserve output lines against the FIFO and the holding register together.
  // A FIFO write can then never find it full.
  localparam int FIFO_LINES = 64;
  localparam int OUTPUT_LINES = FIFO_LINES + 1;

  logic                     reset_n;
  logic                     input_valid;
  logic [TAG_BITS-1:0]      input_tag;
  logic [LINE_BITS-1:0]     input_data;
  logic                     input_clock;
  logic                     gather_line;
  logic                     data_line;
  logic                     void_line;
  logic                     fill_line;
  logic                     flush_line;
  logic [SLOT_BITS-1:0]     line_slot;
  logic [TAG_BITS-1:0]      expected_tag;
  logic                     fill_busy;
  logic                     mask_valid;
  logic                     mask_flush;
  logic [SLOT_BITS-1:0]     mask_slot;
  logic [LINE_BITS-1:0]     mask_data;
  logic [MASK_BITS-1:0]     mask_bits;
  logic                     prefix_valid;
  logic                     prefix_flush;
  logic [SLOT_BITS-1:0]     prefix_slot;
  logic [ELEMENTS-1:0]      prefix_select;
  logic [ELEMENTS-1:0][1:0] prefix_low;
  logic [ELEMENTS-1:0][2:0] prefix_window;
  logic [LINE_BITS-1:0]     prefix_data;
  logic                     compact_valid;
  logic                     compact_flush;
  logic [SLOT_BITS-1:0]     compact_slot;
  logic [COUNT_BITS-1:0]    compact_count;
  logic                     compact_forward;
  logic [LINE_BITS-1:0]     compact_data;
  logic                     pack_free;
  logic                     emit_valid;
  logic [LINE_BITS-1:0]     emit_data;
  logic [SLOT_BITS-1:0]     emit_slot;
  logic [COUNT_BITS-1:0]    emit_count;
  logic                     emit_last;
  logic                     line_sent;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register the reset at the edge
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the return stream
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rr_valid;
    end
  end

  sge_clock_gate u_input_gate (
    .clk     (clk),
    .en      (rr_valid),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_tag <= rr_tag;
    input_data <= rr_data;
  end

  // Work items, credits and tag checks
  sge_slice_credit #(
    .OUTPUT_LINES (OUTPUT_LINES)
  ) u_credit (
    .clk             (clk),
    .rst_n           (reset_n),
    .wq_valid        (wq_valid),
    .wq_kind         (wq_kind),
    .wq_slot         (wq_slot),
    .wq_tag          (wq_tag),
    .wq_count        (wq_count),
    .wq_ready        (wq_ready),
    .line_valid      (input_valid),
    .line_tag        (input_tag),
    .rr_credit       (rr_credit),
    .fill_busy       (fill_busy),
    .pack_free       (pack_free),
    .line_sent       (line_sent),
    .gather_line     (gather_line),
    .data_line       (data_line),
    .void_line       (void_line),
    .fill_line       (fill_line),
    .flush_line      (flush_line),
    .line_slot       (line_slot),
    .expected_tag    (expected_tag),
    .st_tag_error    (st_tag_error),
    .st_credit_error (st_credit_error)
  );

  // Bitmap bank and mask lookup
  sge_slice_mask u_mask (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .gather_line  (gather_line),
    .data_line    (data_line),
    .void_line    (void_line),
    .fill_line    (fill_line),
    .flush_line   (flush_line),
    .line_slot    (line_slot),
    .expected_tag (expected_tag),
    .line_data    (input_data),
    .fill_busy    (fill_busy),
    .mask_valid   (mask_valid),
    .mask_flush   (mask_flush),
    .mask_slot    (mask_slot),
    .mask_data    (mask_data),
    .mask_bits    (mask_bits)
  );

  // Prefix sum of the mask
  sge_slice_prefix u_prefix (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .mask_valid    (mask_valid),
    .mask_flush    (mask_flush),
    .mask_slot     (mask_slot),
    .mask_data     (mask_data),
    .mask_bits     (mask_bits),
    .prefix_valid  (prefix_valid),
    .prefix_flush  (prefix_flush),
    .prefix_slot   (prefix_slot),
    .prefix_select (prefix_select),
    .prefix_low    (prefix_low),
    .prefix_window (prefix_window),
    .prefix_data   (prefix_data)
  );

  // Compaction network
  sge_slice_compact u_compact (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .prefix_valid    (prefix_valid),
    .prefix_flush    (prefix_flush),
    .prefix_slot     (prefix_slot),
    .prefix_select   (prefix_select),
    .prefix_low      (prefix_low),
    .prefix_window   (prefix_window),
    .prefix_data     (prefix_data),
    .compact_valid   (compact_valid),
    .compact_flush   (compact_flush),
    .compact_slot    (compact_slot),
    .compact_count   (compact_count),
    .compact_forward (compact_forward),
    .compact_data    (compact_data)
  );

  // Packing into the partial lines
  sge_slice_pack u_pack (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .line_valid   (compact_valid),
    .line_flush   (compact_flush),
    .line_slot    (compact_slot),
    .line_count   (compact_count),
    .line_forward (compact_forward),
    .line_data    (compact_data),
    .pack_free    (pack_free),
    .emit_valid   (emit_valid),
    .emit_data    (emit_data),
    .emit_slot    (emit_slot),
    .emit_count   (emit_count),
    .emit_last    (emit_last)
  );

  // Output FIFO and output registers
  sge_slice_output #(
    .FIFO_LINES (FIFO_LINES)
  ) u_output (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .emit_valid (emit_valid),
    .emit_data  (emit_data),
    .emit_slot  (emit_slot),
    .emit_count (emit_count),
    .emit_last  (emit_last),
    .line_sent  (line_sent),
    .ol_valid   (ol_valid),
    .ol_more    (ol_more),
    .ol_data    (ol_data),
    .ol_slot    (ol_slot),
    .ol_count   (ol_count),
    .ol_last    (ol_last),
    .ol_grant   (ol_grant)
  );

endmodule
