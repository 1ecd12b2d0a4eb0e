// Batch unit

module sge_batch
  import sge_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,
  input  logic                          ol0_valid,
  input  logic                          ol0_more,
  input  logic [LINE_BITS-1:0]          ol0_data,
  input  logic [1:0]                    ol0_slot,
  input  logic [COUNT_BITS-1:0]         ol0_count,
  input  logic                          ol0_last,
  output logic                          ol0_grant,
  input  logic                          ol1_valid,
  input  logic                          ol1_more,
  input  logic [LINE_BITS-1:0]          ol1_data,
  input  logic [1:0]                    ol1_slot,
  input  logic [COUNT_BITS-1:0]         ol1_count,
  input  logic                          ol1_last,
  output logic                          ol1_grant,
  input  logic                          ol2_valid,
  input  logic                          ol2_more,
  input  logic [LINE_BITS-1:0]          ol2_data,
  input  logic [1:0]                    ol2_slot,
  input  logic [COUNT_BITS-1:0]         ol2_count,
  input  logic                          ol2_last,
  output logic                          ol2_grant,
  input  logic                          ol3_valid,
  input  logic                          ol3_more,
  input  logic [LINE_BITS-1:0]          ol3_data,
  input  logic [1:0]                    ol3_slot,
  input  logic [COUNT_BITS-1:0]         ol3_count,
  input  logic                          ol3_last,
  output logic                          ol3_grant,
  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [LINE_BITS-1:0]          wr_data,
  output logic [ADDR_BITS-1:0]          wr_addr,
  input  logic                          bc_valid,
  input  logic                          bc_kind,
  input  logic [BATCH_BITS-1:0]         bc_batch,
  input  logic [1:0]                    bc_slot,
  input  logic [ADDR_BITS-1:0]          bc_base,
  output logic                          bc_ready,
  output logic                          cp_valid,
  output logic [1:0]                    cp_slot,
  output logic [BATCH_BITS-1:0]         cp_batch,
  output logic [3:0]                    cp_pad,
  output logic [LINE_COUNT_BITS-1:0]    cp_lines,
  output logic [ELEMENT_COUNT_BITS-1:0] cp_elements,
  input  logic                          cp_ready
);

  logic                                   reset_n_q;
  logic [3:0]                             grant;
  logic [3:0]                             line_valid;
  logic [3:0]                             line_more;
  logic [3:0]                             line_last;
  logic [3:0][LINE_BITS-1:0]              line_data;
  logic [3:0][1:0]                        line_slot;
  logic [3:0][COUNT_BITS-1:0]             line_count;

  logic                                   input_valid;
  logic                                   merge_valid;
  logic [LINE_BITS-1:0]                   merge_data;
  logic [1:0]                             merge_slot;
  logic [COUNT_BITS-1:0]                  merge_count;
  logic                                   merge_close;
  logic                                   suppress;
  logic                                   close_done;

  logic [OPEN_BATCHES-1:0]                slot_ready;
  logic [OPEN_BATCHES-1:0][ADDR_BITS-1:0] slot_address;
  logic                                   close_busy;
  logic                                   head_take;
  logic [1:0]                             head_slot;
  logic [COUNT_BITS-1:0]                  head_count;
  logic                                   head_close;
  logic [6:0]                             stage_count;
  logic                                   write_accept;
  logic                                   write_held;

  // Register the reset at the edge
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Gather the slice ports
  assign line_valid = {ol3_valid, ol2_valid, ol1_valid, ol0_valid};
  assign line_more = {ol3_more, ol2_more, ol1_more, ol0_more};
  assign line_last = {ol3_last, ol2_last, ol1_last, ol0_last};
  assign line_data = {ol3_data, ol2_data, ol1_data, ol0_data};
  assign line_slot = {ol3_slot, ol2_slot, ol1_slot, ol0_slot};
  assign line_count = {ol3_count, ol2_count, ol1_count, ol0_count};
  assign {ol3_grant, ol2_grant, ol1_grant, ol0_grant} = grant;

  sge_batch_grant u_grant (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .line_valid  (line_valid),
    .line_more   (line_more),
    .line_last   (line_last),
    .stage_count (stage_count),
    .input_valid (input_valid),
    .merge_valid (merge_valid),
    .suppress    (suppress),
    .close_done  (close_done),
    .grant       (grant)
  );

  sge_batch_merge u_merge (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .scan_en     (scan_en),
    .grant       (grant),
    .line_data   (line_data),
    .line_slot   (line_slot),
    .line_count  (line_count),
    .line_last   (line_last),
    .input_valid (input_valid),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .merge_slot  (merge_slot),
    .merge_count (merge_count),
    .merge_close (merge_close),
    .suppress    (suppress),
    .close_done  (close_done)
  );

  sge_batch_stage u_stage (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .scan_en      (scan_en),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .merge_slot   (merge_slot),
    .merge_count  (merge_count),
    .merge_close  (merge_close),
    .slot_ready   (slot_ready),
    .slot_address (slot_address),
    .close_busy   (close_busy),
    .head_take    (head_take),
    .head_slot    (head_slot),
    .head_count   (head_count),
    .head_close   (head_close),
    .stage_count  (stage_count),
    .write_accept (write_accept),
    .write_held   (write_held),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_addr      (wr_addr)
  );

  sge_batch_offset u_offset (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .scan_en      (scan_en),
    .bc_valid     (bc_valid),
    .bc_kind      (bc_kind),
    .bc_batch     (bc_batch),
    .bc_slot      (bc_slot),
    .bc_base      (bc_base),
    .bc_ready     (bc_ready),
    .cp_valid     (cp_valid),
    .cp_slot      (cp_slot),
    .cp_batch     (cp_batch),
    .cp_pad       (cp_pad),
    .cp_lines     (cp_lines),
    .cp_elements  (cp_elements),
    .cp_ready     (cp_ready),
    .head_take    (head_take),
    .head_slot    (head_slot),
    .head_count   (head_count),
    .head_close   (head_close),
    .write_accept (write_accept),
    .write_held   (write_held),
    .slot_ready   (slot_ready),
    .slot_address (slot_address),
    .close_busy   (close_busy)
  );

endmodule
