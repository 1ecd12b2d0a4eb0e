// Dammam-SGE top level

module sge_top
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rr0_valid,
  input  logic [LINE_BITS-1:0]   rr0_data,
  input  logic [TAG_BITS-1:0]    rr0_tag,
  output logic                   rr0_credit,
  input  logic                   rr1_valid,
  input  logic [LINE_BITS-1:0]   rr1_data,
  input  logic [TAG_BITS-1:0]    rr1_tag,
  output logic                   rr1_credit,
  input  logic                   rr2_valid,
  input  logic [LINE_BITS-1:0]   rr2_data,
  input  logic [TAG_BITS-1:0]    rr2_tag,
  output logic                   rr2_credit,
  input  logic                   rr3_valid,
  input  logic [LINE_BITS-1:0]   rr3_data,
  input  logic [TAG_BITS-1:0]    rr3_tag,
  output logic                   rr3_credit,
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [LINE_BITS-1:0]   wr_data,
  output logic [ADDR_BITS-1:0]   wr_addr,
  input  logic                   dsc_valid,
  output logic                   dsc_ready,
  input  logic [127:0]           dsc_data,
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [63:0]            cpl_data,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                                reset_sync_n;
  logic [5:0]                          reset_distribution_q;
  logic                                reset_n_q;

  logic [3:0]                          wq_valid;
  logic [3:0][1:0]                     wq_kind;
  logic [3:0][SLOT_BITS-1:0]           wq_slot;
  logic [3:0][TAG_BITS-1:0]            wq_tag;
  logic [3:0][WQ_COUNT_BITS-1:0]       wq_count;
  logic [3:0]                          wq_ready;

  logic [3:0]                          ol_valid;
  logic [3:0]                          ol_more;
  logic [3:0][LINE_BITS-1:0]           ol_data;
  logic [3:0][SLOT_BITS-1:0]           ol_slot;
  logic [3:0][COUNT_BITS-1:0]          ol_count;
  logic [3:0]                          ol_last;
  logic [3:0]                          ol_grant;
  logic [3:0]                          st_tag_error;
  logic [3:0]                          st_credit_error;

  logic                                bc_valid;
  logic                                bc_kind;
  logic [BATCH_BITS-1:0]               bc_batch;
  logic [SLOT_BITS-1:0]                bc_slot;
  logic [ADDR_BITS-1:0]                bc_base;
  logic                                bc_ready;
  logic                                cp_valid;
  logic [SLOT_BITS-1:0]                cp_slot;
  logic [BATCH_BITS-1:0]               cp_batch;
  logic [3:0]                          cp_pad;
  logic [LINE_COUNT_BITS-1:0]          cp_lines;
  logic [ELEMENT_COUNT_BITS-1:0]       cp_elements;
  logic                                cp_ready;

  logic                                error_valid;
  logic [3:0]                          error_code;
  logic [3:0]                          error_kind;
  logic [1:0]                          error_slice;
  logic [SLOT_BITS-1:0]                error_slot;
  logic [BATCH_BITS-1:0]               error_batch;
  logic [TAG_BITS-1:0]                 error_tag;
  logic [WQ_COUNT_BITS-1:0]            error_count;
  logic                                error_room;
  logic [3:0]                          slice_failed;

  logic [SCAN_CHAINS-1:0]              top_scan_out;
  logic [4:0][SCAN_CHAINS-1:0]         partition_scan_in;
  logic [4:0][SCAN_CHAINS-1:0]         partition_scan_out;

  // Synchronize the reset and distribute it
  // The top's own registers take one more flop, like a partition's edge register, so that every level
  // leaves reset in the same cycle.
  sge_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_distribution_q <= {6{reset_sync_n}};
  end

  always_ff @(posedge clk) begin
    reset_n_q <= reset_distribution_q[5];
  end

  // Link the scan chains
  // Each top chain runs through the top's own flops, then u_batch, u_slice3, u_slice1, u_slice0 and u_slice2.
  // The top's segment and the ties at the chain ends are replaced when the chains are stitched.
  assign top_scan_out = scan_in;
  assign partition_scan_in[4] = top_scan_out;
  assign partition_scan_in[3] = partition_scan_out[4];
  assign partition_scan_in[1] = partition_scan_out[3];
  assign partition_scan_in[0] = partition_scan_out[1];
  assign partition_scan_in[2] = partition_scan_out[0];
  assign scan_out = '0;

  // Select slices, one per return stream
  sge_slice u_slice0 (
    .clk             (clk),
    .rst_n           (reset_distribution_q[0]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[0]),
    .scan_out        (partition_scan_out[0]),
    .rr_valid        (rr0_valid),
    .rr_data         (rr0_data),
    .rr_tag          (rr0_tag),
    .rr_credit       (rr0_credit),
    .wq_valid        (wq_valid[0]),
    .wq_kind         (wq_kind[0]),
    .wq_slot         (wq_slot[0]),
    .wq_tag          (wq_tag[0]),
    .wq_count        (wq_count[0]),
    .wq_ready        (wq_ready[0]),
    .ol_valid        (ol_valid[0]),
    .ol_more         (ol_more[0]),
    .ol_data         (ol_data[0]),
    .ol_slot         (ol_slot[0]),
    .ol_count        (ol_count[0]),
    .ol_last         (ol_last[0]),
    .ol_grant        (ol_grant[0]),
    .st_tag_error    (st_tag_error[0]),
    .st_credit_error (st_credit_error[0])
  );

  sge_slice u_slice1 (
    .clk             (clk),
    .rst_n           (reset_distribution_q[1]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[1]),
    .scan_out        (partition_scan_out[1]),
    .rr_valid        (rr1_valid),
    .rr_data         (rr1_data),
    .rr_tag          (rr1_tag),
    .rr_credit       (rr1_credit),
    .wq_valid        (wq_valid[1]),
    .wq_kind         (wq_kind[1]),
    .wq_slot         (wq_slot[1]),
    .wq_tag          (wq_tag[1]),
    .wq_count        (wq_count[1]),
    .wq_ready        (wq_ready[1]),
    .ol_valid        (ol_valid[1]),
    .ol_more         (ol_more[1]),
    .ol_data         (ol_data[1]),
    .ol_slot         (ol_slot[1]),
    .ol_count        (ol_count[1]),
    .ol_last         (ol_last[1]),
    .ol_grant        (ol_grant[1]),
    .st_tag_error    (st_tag_error[1]),
    .st_credit_error (st_credit_error[1])
  );

  sge_slice u_slice2 (
    .clk             (clk),
    .rst_n           (reset_distribution_q[2]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[2]),
    .scan_out        (partition_scan_out[2]),
    .rr_valid        (rr2_valid),
    .rr_data         (rr2_data),
    .rr_tag          (rr2_tag),
    .rr_credit       (rr2_credit),
    .wq_valid        (wq_valid[2]),
    .wq_kind         (wq_kind[2]),
    .wq_slot         (wq_slot[2]),
    .wq_tag          (wq_tag[2]),
    .wq_count        (wq_count[2]),
    .wq_ready        (wq_ready[2]),
    .ol_valid        (ol_valid[2]),
    .ol_more         (ol_more[2]),
    .ol_data         (ol_data[2]),
    .ol_slot         (ol_slot[2]),
    .ol_count        (ol_count[2]),
    .ol_last         (ol_last[2]),
    .ol_grant        (ol_grant[2]),
    .st_tag_error    (st_tag_error[2]),
    .st_credit_error (st_credit_error[2])
  );

  sge_slice u_slice3 (
    .clk             (clk),
    .rst_n           (reset_distribution_q[3]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[3]),
    .scan_out        (partition_scan_out[3]),
    .rr_valid        (rr3_valid),
    .rr_data         (rr3_data),
    .rr_tag          (rr3_tag),
    .rr_credit       (rr3_credit),
    .wq_valid        (wq_valid[3]),
    .wq_kind         (wq_kind[3]),
    .wq_slot         (wq_slot[3]),
    .wq_tag          (wq_tag[3]),
    .wq_count        (wq_count[3]),
    .wq_ready        (wq_ready[3]),
    .ol_valid        (ol_valid[3]),
    .ol_more         (ol_more[3]),
    .ol_data         (ol_data[3]),
    .ol_slot         (ol_slot[3]),
    .ol_count        (ol_count[3]),
    .ol_last         (ol_last[3]),
    .ol_grant        (ol_grant[3]),
    .st_tag_error    (st_tag_error[3]),
    .st_credit_error (st_credit_error[3])
  );

  // Batch unit
  sge_batch u_batch (
    .clk         (clk),
    .rst_n       (reset_distribution_q[4]),
    .scan_en     (scan_en),
    .scan_in     (partition_scan_in[4]),
    .scan_out    (partition_scan_out[4]),
    .ol0_valid   (ol_valid[0]),
    .ol0_more    (ol_more[0]),
    .ol0_data    (ol_data[0]),
    .ol0_slot    (ol_slot[0]),
    .ol0_count   (ol_count[0]),
    .ol0_last    (ol_last[0]),
    .ol0_grant   (ol_grant[0]),
    .ol1_valid   (ol_valid[1]),
    .ol1_more    (ol_more[1]),
    .ol1_data    (ol_data[1]),
    .ol1_slot    (ol_slot[1]),
    .ol1_count   (ol_count[1]),
    .ol1_last    (ol_last[1]),
    .ol1_grant   (ol_grant[1]),
    .ol2_valid   (ol_valid[2]),
    .ol2_more    (ol_more[2]),
    .ol2_data    (ol_data[2]),
    .ol2_slot    (ol_slot[2]),
    .ol2_count   (ol_count[2]),
    .ol2_last    (ol_last[2]),
    .ol2_grant   (ol_grant[2]),
    .ol3_valid   (ol_valid[3]),
    .ol3_more    (ol_more[3]),
    .ol3_data    (ol_data[3]),
    .ol3_slot    (ol_slot[3]),
    .ol3_count   (ol_count[3]),
    .ol3_last    (ol_last[3]),
    .ol3_grant   (ol_grant[3]),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_addr     (wr_addr),
    .bc_valid    (bc_valid),
    .bc_kind     (bc_kind),
    .bc_batch    (bc_batch),
    .bc_slot     (bc_slot),
    .bc_base     (bc_base),
    .bc_ready    (bc_ready),
    .cp_valid    (cp_valid),
    .cp_slot     (cp_slot),
    .cp_batch    (cp_batch),
    .cp_pad      (cp_pad),
    .cp_lines    (cp_lines),
    .cp_elements (cp_elements),
    .cp_ready    (cp_ready)
  );

  // Decode descriptors
  sge_top_decode u_decode (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .scan_en     (scan_en),
    .dsc_valid   (dsc_valid),
    .dsc_ready   (dsc_ready),
    .dsc_data    (dsc_data),
    .wq_ready    (wq_ready),
    .wq_valid    (wq_valid),
    .wq_kind     (wq_kind),
    .wq_slot     (wq_slot),
    .wq_tag      (wq_tag),
    .wq_count    (wq_count),
    .bc_ready    (bc_ready),
    .bc_valid    (bc_valid),
    .bc_kind     (bc_kind),
    .bc_batch    (bc_batch),
    .bc_slot     (bc_slot),
    .bc_base     (bc_base),
    .free_valid  (cp_valid),
    .free_slot   (cp_slot),
    .error_room  (error_room),
    .error_valid (error_valid),
    .error_code  (error_code),
    .error_kind  (error_kind),
    .error_slice (error_slice),
    .error_slot  (error_slot),
    .error_batch (error_batch),
    .error_tag   (error_tag),
    .error_count (error_count),
    .slice_failed (slice_failed)
  );

  // Merge completions
  sge_top_complete u_complete (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .scan_en      (scan_en),
    .cp_valid     (cp_valid),
    .cp_slot      (cp_slot),
    .cp_batch     (cp_batch),
    .cp_pad       (cp_pad),
    .cp_lines     (cp_lines),
    .cp_elements  (cp_elements),
    .cp_ready     (cp_ready),
    .error_valid  (error_valid),
    .error_code   (error_code),
    .error_kind   (error_kind),
    .error_slice  (error_slice),
    .error_slot   (error_slot),
    .error_batch  (error_batch),
    .error_tag    (error_tag),
    .error_count  (error_count),
    .error_room   (error_room),
    .tag_error    (st_tag_error),
    .credit_error (st_credit_error),
    .slice_failed (slice_failed),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data)
  );

endmodule
