// Completion records

module sge_top_complete
  import sge_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          cp_valid,
  input  logic [SLOT_BITS-1:0]          cp_slot,
  input  logic [BATCH_BITS-1:0]         cp_batch,
  input  logic [3:0]                    cp_pad,
  input  logic [LINE_COUNT_BITS-1:0]    cp_lines,
  input  logic [ELEMENT_COUNT_BITS-1:0] cp_elements,
  output logic                          cp_ready,
  input  logic                          error_valid,
  input  logic [3:0]                    error_code,
  input  logic [3:0]                    error_kind,
  input  logic [1:0]                    error_slice,
  input  logic [SLOT_BITS-1:0]          error_slot,
  input  logic [BATCH_BITS-1:0]         error_batch,
  input  logic [TAG_BITS-1:0]           error_tag,
  input  logic [WQ_COUNT_BITS-1:0]      error_count,
  output logic                          error_room,
  input  logic [3:0]                    tag_error,
  input  logic [3:0]                    credit_error,
  output logic [3:0]                    slice_failed,
  output logic                          cpl_valid,
  input  logic                          cpl_ready,
  output logic [63:0]                   cpl_data
);

  localparam int CLOSE_BITS = SLOT_BITS + BATCH_BITS + 4 + LINE_COUNT_BITS + ELEMENT_COUNT_BITS;
  localparam int ERROR_BITS = 4 + 4 + 2 + SLOT_BITS + BATCH_BITS + TAG_BITS + WQ_COUNT_BITS;

  logic [1:0][CLOSE_BITS-1:0] close_fifo_q;
  logic                       close_write_q;
  logic                       close_read_q;
  logic [1:0]                 close_count_q;
  logic [1:0]                 close_count_next;
  logic                       cp_ready_q;
  logic [CLOSE_BITS-1:0]      close_head;

  logic [1:0][ERROR_BITS-1:0] error_fifo_q;
  logic                       error_write_q;
  logic                       error_read_q;
  logic [1:0]                 error_count_q;
  logic [ERROR_BITS-1:0]      error_head;

  logic [7:0]                 status_q;
  logic [7:0]                 sent_q;
  logic [7:0]                 pending;
  logic [2:0]                 pending_index;

  logic [2:0]                 have;
  logic [1:0]                 turn_q;
  logic [1:0]                 choice;
  logic                       output_free;
  logic                       load;
  logic [2:0]                 take;
  logic [63:0]                close_record;
  logic [63:0]                error_record;
  logic [63:0]                slice_record;
  logic [63:0]                record;
  logic                       cpl_valid_q;
  logic [63:0]                cpl_data_q;
  logic                       cpl_clk;

  // Queue close completions, two entries
  // A close frees its slot in the decoder as it arrives here, not when its record leaves.
  for (genvar entry = 0; entry < 2; entry++) begin : g_close
    logic                  entry_clk;
    logic [CLOSE_BITS-1:0] entry_q;

    sge_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (cp_valid & (close_write_q == 1'(entry))),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {cp_slot, cp_batch, cp_pad, cp_lines, cp_elements};
    end

    assign close_fifo_q[entry] = entry_q;
  end

  assign close_head = close_fifo_q[close_read_q];
  assign close_count_next = close_count_q + {1'b0, cp_valid} - {1'b0, take[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_write_q <= 1'b0;
      close_read_q <= 1'b0;
      close_count_q <= 2'd0;
      cp_ready_q <= 1'b0;
    end
    else begin
      close_write_q <= close_write_q ^ cp_valid;
      close_read_q <= close_read_q ^ take[0];
      close_count_q <= close_count_next;
      cp_ready_q <= close_count_next == 2'd0;
    end
  end

  // Queue descriptor errors, two entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_error
    logic                  entry_clk;
    logic [ERROR_BITS-1:0] entry_q;

    sge_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (error_valid & (error_write_q == 1'(entry))),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {error_code, error_kind, error_slice, error_slot, error_batch, error_tag, error_count};
    end

    assign error_fifo_q[entry] = entry_q;
  end

  assign error_head = error_fifo_q[error_read_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_write_q <= 1'b0;
      error_read_q <= 1'b0;
      error_count_q <= 2'd0;
    end
    else begin
      error_write_q <= error_write_q ^ error_valid;
      error_read_q <= error_read_q ^ take[1];
      error_count_q <= error_count_q + {1'b0, error_valid} - {1'b0, take[1]};
    end
  end

  // Report each slice error once after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_q <= 8'd0;
      sent_q <= 8'd0;
    end
    else begin
      status_q <= {credit_error, tag_error};
      sent_q <= sent_q | (take[2] ? 8'(1 << pending_index) : 8'd0);
    end
  end

  assign pending = status_q & ~sent_q;
  assign slice_failed = status_q[3:0] | status_q[7:4];

  always_comb begin
    pending_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (pending[i]) begin
        pending_index = 3'(i);
      end
    end
  end

  // Form the three record kinds
  assign close_record = {4'd1, close_head};
  assign error_record = {4'd8, error_head, 20'd0};
  assign slice_record = {4'd9, pending_index[2] ? 4'd2 : 4'd1, 4'd0, pending_index[1:0], 50'd0};

  // Pick a source in turn
  assign have = {pending != 8'd0, error_count_q != 2'd0, close_count_q != 2'd0};

  always_comb begin
    choice = turn_q;
    for (int offset = 2; offset >= 0; offset--) begin
      if (have[(32'(turn_q) + offset) % 3]) begin
        choice = 2'((32'(turn_q) + offset) % 3);
      end
    end
  end

  assign output_free = ~cpl_valid_q | cpl_ready;
  assign load = output_free & (have != 3'd0);
  assign take = load ? 3'(1 << choice) : 3'd0;

  always_comb begin
    case (choice)
      2'd0: record = close_record;
      2'd1: record = error_record;
      default: record = slice_record;
    endcase
  end

  // Drive the completion port
  sge_clock_gate u_cpl_gate (
    .clk     (clk),
    .en      (load),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_data_q <= record;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid_q <= 1'b0;
      turn_q <= 2'd0;
    end
    else begin
      cpl_valid_q <= load | (cpl_valid_q & ~cpl_ready);
      if (load) begin
        turn_q <= (choice == 2'd2) ? 2'd0 : choice + 2'd1;
      end
    end
  end

  assign cp_ready = cp_ready_q;
  assign error_room = error_count_q != 2'd2;
  // Lower cpl_valid in the cycle that the reset arrives, before the register clears
  assign cpl_valid = cpl_valid_q & reset_n;
  assign cpl_data = cpl_data_q;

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

  // Check the queues
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!(cp_valid && close_count_q == 2'd2));
      assert (!(error_valid && error_count_q == 2'd2));
    end
  end

endmodule
