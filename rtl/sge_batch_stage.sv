// Batch unit staging buffer and write port

module sge_batch_stage
  import sge_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   merge_valid,
  input  logic [511:0]                           merge_data,
  input  logic [1:0]                             merge_slot,
  input  logic [4:0]                             merge_count,
  input  logic                                   merge_close,
  input  logic [OPEN_BATCHES-1:0]                slot_ready,
  input  logic [OPEN_BATCHES-1:0][ADDR_BITS-1:0] slot_address,
  input  logic                                   close_busy,
  output logic                                   head_take,
  output logic [1:0]                             head_slot,
  output logic [4:0]                             head_count,
  output logic                                   head_close,
  output logic [6:0]                             stage_count,
  output logic                                   write_accept,
  output logic                                   write_held,
  output logic                                   wr_valid,
  input  logic                                   wr_ready,
  output logic [511:0]                           wr_data,
  output logic [ADDR_BITS-1:0]                   wr_addr
);

  localparam int STAGE_DEPTH = 64;

  logic [5:0]        write_pointer_q;
  logic [5:0]        read_pointer_q;
  logic [6:0]        count_q;
  logic              read_valid_q;
  logic [63:0][7:0]  side;
  logic [511:0]      read_data;

  logic              stage_empty;
  logic              head_valid;
  logic [511:0]      head_data;
  logic              head_has_data;
  logic              head_slot_ready;
  logic [ADDR_BITS-1:0] head_address;
  logic              output_free;
  logic              output_load;
  logic              stage_take;
  logic              stage_write;
  logic              file_write;
  logic [6:0]        remaining;
  logic [5:0]        read_pointer_next;
  logic              read_enable;

  logic              wr_valid_q;
  logic [511:0]      wr_data_q;
  logic [ADDR_BITS-1:0] wr_addr_q;
  logic              output_clk;

  // Pick the head line
  // An empty buffer passes the merge output straight on, so an idle engine reads no register file.
  assign stage_empty = count_q == 7'd0;
  assign head_valid = stage_empty ? merge_valid : read_valid_q;
  assign head_slot = stage_empty ? merge_slot : side[read_pointer_q][7:6];
  assign head_count = stage_empty ? merge_count : side[read_pointer_q][5:1];
  assign head_close = stage_empty ? merge_close : side[read_pointer_q][0];
  assign head_data = stage_empty ? merge_data : read_data;
  assign head_has_data = head_count != 5'd0;

  always_comb begin
    head_slot_ready = 1'b0;
    head_address = '0;
    for (int s = 0; s < OPEN_BATCHES; s++) begin
      if (head_slot == 2'(s)) begin
        head_slot_ready = slot_ready[s];
        head_address = slot_address[s];
      end
    end
  end

  // Decide whether the head leaves
  // A line waits for its slot's entry and for the output register, and a close waits for the one before it.
  assign output_free = ~wr_valid_q | wr_ready;
  assign head_take = head_valid & head_slot_ready & (~head_close | ~close_busy) & (~head_has_data | output_free);
  assign output_load = head_take & head_has_data;
  assign stage_take = head_take & ~stage_empty;
  assign stage_write = merge_valid & ~(stage_empty & head_take);

  // Write every merged line into the files and its side entry, even one that passes straight on
  // A line that passes an empty buffer lands in a free entry that the pointers skip. This keeps wr_ready
  // out of the write enables, which are clock-gate enables clocked well ahead of the registers.
  assign file_write = merge_valid;

  // Read the next head
  // The read data lasts one cycle, so a head that cannot leave is read again in every cycle until it does.
  assign remaining = count_q - {6'd0, stage_take};
  assign read_pointer_next = read_pointer_q + {5'd0, stage_take};
  assign read_enable = remaining != 7'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
      count_q <= 7'd0;
      read_valid_q <= 1'b0;
    end
    else begin
      write_pointer_q <= write_pointer_q + {5'd0, stage_write};
      read_pointer_q <= read_pointer_next;
      count_q <= remaining + {6'd0, stage_write};
      read_valid_q <= read_enable;
    end
  end

  // Store line data, one register file per 64-bit lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    sge_regfile_64x64 u_regfile (
      .clk   (clk),
      .we    (file_write & (merge_count != 5'd0)),
      .waddr (write_pointer_q),
      .wdata (merge_data[64*lane +: 64]),
      .re    (read_enable),
      .raddr (read_pointer_next),
      .rdata (read_data[64*lane +: 64])
    );
  end

  // Store slot, count and close flag beside them
  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_side
    logic       side_clk;
    logic [7:0] side_q;

    sge_clock_gate u_side_gate (
      .clk     (clk),
      .en      (file_write & (write_pointer_q == 6'(entry))),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .gclk    (side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_q <= {merge_slot, merge_count, merge_close};
    end

    assign side[entry] = side_q;
  end

  // Drive the write port
  sge_clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_load),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_data_q <= head_data;
    wr_addr_q <= head_address;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid_q <= 1'b0;
    end
    else begin
      wr_valid_q <= output_load | (wr_valid_q & ~wr_ready);
    end
  end

  // Lower wr_valid in the cycle that the reset arrives, before the register clears
  assign wr_valid = wr_valid_q & reset_n;
  assign wr_data = wr_data_q;
  assign wr_addr = wr_addr_q;
  assign write_accept = wr_valid_q & wr_ready;
  assign write_held = ~output_free;
  assign stage_count = count_q;

  // Judge the checks only after a reset
  // Registers start at random, the reset registers ahead of this one too, so up to three false reset edges
  // can come first. The checks wait for four reset edges in a row. Only they read these flags, and synthesis
  // drops them.
  logic [3:0] reset_history;
  logic       reset_seen;

  initial begin
    reset_history = '0;
    reset_seen = 1'b0;
  end

  // Check for staging overflow
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (count_q <= 7'(STAGE_DEPTH));
      assert (!(stage_write && !stage_take && count_q == 7'(STAGE_DEPTH)));
      assert (!(read_valid_q && stage_empty));
    end
  end

endmodule
