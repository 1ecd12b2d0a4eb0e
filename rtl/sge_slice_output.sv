// Slice output FIFO and output registers

module sge_slice_output
  import sge_pkg::*;
#(
  parameter int FIFO_LINES = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   emit_valid,
  input  logic [LINE_BITS-1:0]   emit_data,
  input  logic [SLOT_BITS-1:0]   emit_slot,
  input  logic [COUNT_BITS-1:0]  emit_count,
  input  logic                   emit_last,
  output logic                   line_sent,
  output logic                   ol_valid,
  output logic                   ol_more,
  output logic [LINE_BITS-1:0]   ol_data,
  output logic [SLOT_BITS-1:0]   ol_slot,
  output logic [COUNT_BITS-1:0]  ol_count,
  output logic                   ol_last,
  input  logic                   ol_grant
);

  localparam int HALF_BITS = LINE_BITS / 2;
  localparam int POINTER_BITS = 6;
  localparam int FILL_BITS = 7;

  // Side bits per entry: slot, last flag, count of a last line
  localparam int SIDE_BITS = SLOT_BITS + 1 + 4;

  logic                     hold_valid;
  logic [LINE_BITS-1:0]     hold_data;
  logic [SLOT_BITS-1:0]     hold_slot;
  logic [COUNT_BITS-1:0]    hold_count;
  logic                     hold_last;
  logic                     hold_load;
  logic                     hold_clock;
  logic                     tail_valid;
  logic [LINE_BITS-1:0]     tail_data;
  logic [SLOT_BITS-1:0]     tail_slot;
  logic [COUNT_BITS-1:0]    tail_count;
  logic                     tail_last;
  logic                     tail_taken;
  logic [FILL_BITS-1:0]     fifo_count;
  logic                     fifo_empty;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic                     fifo_read;
  logic                     fifo_write;
  logic                     forced_write;
  logic                     fifo_ahead;
  logic                     direct;
  logic                     bypass;
  logic [1:0]               held_lines;
  logic [LINE_BITS-1:0]     fifo_word;
  logic [SIDE_BITS-1:0]     side [FIFO_LINES];
  logic                     read_pending;
  logic [SIDE_BITS-1:0]     pending_side;
  logic                     incoming;
  logic [LINE_BITS-1:0]     incoming_data;
  logic [SLOT_BITS-1:0]     incoming_slot;
  logic [COUNT_BITS-1:0]    incoming_count;
  logic                     incoming_last;
  logic                     pop;
  logic                     out_load;
  logic                     out_clock;
  logic                     second_valid;
  logic [LINE_BITS-1:0]     second_data;
  logic [SLOT_BITS-1:0]     second_slot;
  logic [COUNT_BITS-1:0]    second_count;
  logic                     second_last;
  logic                     second_load;
  logic                     second_clock;

  // Pick the oldest line behind the FIFO
  assign tail_valid = hold_valid || emit_valid;
  assign tail_data = hold_valid ? hold_data : emit_data;
  assign tail_slot = hold_valid ? hold_slot : emit_slot;
  assign tail_count = hold_valid ? hold_count : emit_count;
  assign tail_last = hold_valid ? hold_last : emit_last;

  // Choose the SRAM access.
  // A full holding register forces a write. Otherwise a read goes first when the output registers have room.
  // A tail line with no FIFO line ahead goes direct to the output registers, and into a full second register
  // only in a granted cycle. The grant stays off the SRAM pins, so a direct line that is not taken waits in the
  // holding register.
  assign fifo_empty = fifo_count == '0;
  assign fifo_ahead = !fifo_empty || read_pending;
  assign held_lines = 2'(ol_valid) + 2'(second_valid) + 2'(read_pending);
  assign forced_write = hold_valid && emit_valid && (fifo_ahead || second_valid);
  assign direct = tail_valid && !fifo_ahead && !forced_write;
  assign bypass = direct && (!second_valid || pop);
  assign fifo_read = !fifo_empty && !forced_write && held_lines <= 2'd1;
  assign fifo_write = forced_write || (tail_valid && fifo_ahead && !fifo_read);
  assign tail_taken = bypass || fifo_write;

  sge_sram_64x256 u_fifo_low (
    .clk   (clk),
    .ce    (fifo_read || fifo_write),
    .we    (fifo_write),
    .addr  (fifo_write ? write_pointer : read_pointer),
    .wdata (tail_data[HALF_BITS-1:0]),
    .rdata (fifo_word[HALF_BITS-1:0])
  );

  sge_sram_64x256 u_fifo_high (
    .clk   (clk),
    .ce    (fifo_read || fifo_write),
    .we    (fifo_write),
    .addr  (fifo_write ? write_pointer : read_pointer),
    .wdata (tail_data[LINE_BITS-1:HALF_BITS]),
    .rdata (fifo_word[LINE_BITS-1:HALF_BITS])
  );

  // Step the FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      fifo_count <= fifo_count + FILL_BITS'(fifo_write) - FILL_BITS'(fifo_read);
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_pending <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      side[write_pointer] <= {tail_slot, tail_last, tail_count[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      pending_side <= side[read_pointer];
    end
  end

  // Hold the packer's line
  assign hold_load = emit_valid && (hold_valid ? tail_taken : !tail_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (tail_taken) begin
      hold_valid <= hold_valid && emit_valid;
    end else begin
      hold_valid <= tail_valid;
    end
  end

  sge_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= emit_data;
    hold_slot <= emit_slot;
    hold_count <= emit_count;
    hold_last <= emit_last;
  end

  // Select the incoming line
  assign incoming = read_pending || direct;
  assign incoming_data = read_pending ? fifo_word : tail_data;
  assign incoming_slot = read_pending ? pending_side[SIDE_BITS-1:SIDE_BITS-SLOT_BITS] : tail_slot;
  assign incoming_last = read_pending ? pending_side[4] : tail_last;

  always_comb begin
    incoming_count = tail_count;
    if (read_pending) begin
      incoming_count = pending_side[4] ? COUNT_BITS'(pending_side[3:0]) : COUNT_BITS'(ELEMENTS);
    end
  end

  // Load the output registers
  assign pop = ol_grant && ol_valid;
  assign out_load = pop ? (second_valid || incoming) : (!ol_valid && incoming);
  assign second_load = incoming && (pop ? second_valid : ol_valid && !second_valid);

  // Release a sent line's reservation a cycle late to keep the grant port off the credit logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_sent <= 1'b0;
    end else begin
      line_sent <= pop;
    end
  end

  // Track the output register contents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ol_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (pop) begin
        ol_valid <= second_valid || incoming;
        second_valid <= second_valid && incoming;
      end else begin
        ol_valid <= ol_valid || incoming;
        second_valid <= second_valid || (ol_valid && incoming);
      end
    end
  end

  assign ol_more = second_valid;

  sge_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    ol_data <= second_valid ? second_data : incoming_data;
    ol_slot <= second_valid ? second_slot : incoming_slot;
    ol_count <= second_valid ? second_count : incoming_count;
    ol_last <= second_valid ? second_last : incoming_last;
  end

  sge_clock_gate u_second_gate (
    .clk     (clk),
    .en      (second_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_data <= incoming_data;
    second_slot <= incoming_slot;
    second_count <= incoming_count;
    second_last <= incoming_last;
  end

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

  // Check the output path
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!fifo_write || fifo_count < FILL_BITS'(FIFO_LINES));
      assert (!read_pending || !second_valid);
      assert (!(hold_valid && emit_valid) || tail_taken);
      assert (!ol_grant || ol_valid);
    end
  end

endmodule
