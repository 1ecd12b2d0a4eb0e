// Slice work queue and credits

module sge_slice_credit
  import sge_pkg::*;
#(
  parameter int OUTPUT_LINES = 65
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     wq_valid,
  input  logic [1:0]               wq_kind,
  input  logic [SLOT_BITS-1:0]     wq_slot,
  input  logic [TAG_BITS-1:0]      wq_tag,
  input  logic [WQ_COUNT_BITS-1:0] wq_count,
  output logic                     wq_ready,
  input  logic                     line_valid,
  input  logic [TAG_BITS-1:0]      line_tag,
  output logic                     rr_credit,
  input  logic                     fill_busy,
  input  logic                     pack_free,
  input  logic                     line_sent,
  output logic                     gather_line,
  output logic                     data_line,
  output logic                     void_line,
  output logic                     fill_line,
  output logic                     flush_line,
  output logic [SLOT_BITS-1:0]     line_slot,
  output logic [TAG_BITS-1:0]      expected_tag,
  output logic                     st_tag_error,
  output logic                     st_credit_error
);

  localparam int WORK_ITEMS = 32;
  localparam int INDEX_BITS = 5;
  localparam int CREDITS = 64;
  localparam int CREDIT_BITS = 7;
  localparam int RESERVE_BITS = 7;

  logic                     item_valid;
  logic [1:0]               item_kind;
  logic [SLOT_BITS-1:0]     item_slot;
  logic [TAG_BITS-1:0]      item_tag;
  logic [WQ_COUNT_BITS-1:0] item_count;
  logic [1:0]               queue_kind [WORK_ITEMS];
  logic [SLOT_BITS-1:0]     queue_slot [WORK_ITEMS];
  logic [TAG_BITS-1:0]      queue_tag [WORK_ITEMS];
  logic [WQ_COUNT_BITS-1:0] queue_count [WORK_ITEMS];
  logic [INDEX_BITS:0]      write_pointer;
  logic [INDEX_BITS:0]      write_pointer_next;
  logic [INDEX_BITS:0]      occupancy_next;

  logic                     credit_busy;
  logic [1:0]               credit_kind;
  logic [SLOT_BITS-1:0]     credit_slot;
  logic [WQ_COUNT_BITS-1:0] credit_left;
  logic [INDEX_BITS:0]      credit_pointer;
  logic [INDEX_BITS:0]      credit_pointer_next;
  logic [INDEX_BITS-1:0]    credit_head;
  logic [INDEX_BITS-1:0]    credit_after;
  logic                     credit_done;
  logic                     credit_load;
  logic                     credit_grant;
  logic                     credit_room;
  logic                     reserve_room;
  logic                     kind_room;
  logic                     close_start;
  logic                     fill_waiting;
  logic [CREDIT_BITS-1:0]   outstanding;
  logic [CREDIT_BITS-1:0]   outstanding_next;
  logic [CREDIT_BITS-1:0]   pulsed;
  logic [CREDIT_BITS-1:0]   pulsed_next;
  logic                     pulsed_any;
  logic [RESERVE_BITS-1:0]  reserved;

  logic                     arrival_busy;
  logic [1:0]               arrival_kind;
  logic [SLOT_BITS-1:0]     arrival_slot;
  logic [TAG_BITS-1:0]      arrival_tag;
  logic [WQ_COUNT_BITS-1:0] arrival_left;
  logic [INDEX_BITS:0]      arrival_pointer;
  logic [INDEX_BITS:0]      arrival_pointer_next;
  logic [INDEX_BITS-1:0]    arrival_head;
  logic [INDEX_BITS-1:0]    arrival_after;
  logic                     arrival_done;
  logic                     arrival_load;
  logic                     line_credited;
  logic                     tag_match;

  // Register the work item port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= wq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wq_valid) begin
      item_kind <= wq_kind;
      item_slot <= wq_slot;
      item_tag <= wq_tag;
      item_count <= wq_count;
    end
  end

  // Store the item in the queue
  always_ff @(posedge clk) begin
    if (item_valid) begin
      queue_kind[write_pointer[INDEX_BITS-1:0]] <= item_kind;
      queue_slot[write_pointer[INDEX_BITS-1:0]] <= item_slot;
      queue_tag[write_pointer[INDEX_BITS-1:0]] <= item_tag;
      queue_count[write_pointer[INDEX_BITS-1:0]] <= item_count;
    end
  end

  assign write_pointer_next = write_pointer + INDEX_BITS'(item_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // Count the input register as full, so that ready covers two more items
  assign occupancy_next = write_pointer_next - arrival_pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_ready <= 1'b0;
    end else begin
      wq_ready <= occupancy_next <= (INDEX_BITS + 1)'(WORK_ITEMS - 3);
    end
  end

  // Grant credits
  assign credit_room = outstanding < CREDIT_BITS'(CREDITS);
  assign reserve_room = reserved < RESERVE_BITS'(OUTPUT_LINES);

  always_comb begin
    kind_room = 1'b1;
    if (credit_kind == WQ_GATHER) begin
      kind_room = reserve_room;
    end
    if (credit_kind == WQ_FILL) begin
      kind_room = !fill_waiting && !fill_busy;
    end
  end

  logic credit_q;

  assign credit_grant = credit_busy && credit_kind != WQ_CLOSE && credit_room && kind_room;

  // Start a close after every earlier line
  assign close_start = credit_busy && credit_kind == WQ_CLOSE && arrival_pointer == credit_pointer && reserve_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_grant;
    end
  end

  // Lower the credit in the cycle that the reset arrives, before the register clears
  assign rr_credit = credit_q & rst_n;

  // Step the credit side.
  // The item after the head is read as well, so that a finished item loads the next one without an adder in the path.
  assign credit_done = (credit_grant && credit_left == '0) || close_start;
  assign credit_pointer_next = credit_pointer + INDEX_BITS'(credit_done);
  assign credit_head = credit_pointer[INDEX_BITS-1:0];
  assign credit_after = credit_head + 1'b1;
  assign credit_load = (!credit_busy || credit_done) && credit_pointer_next != write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pointer <= '0;
      credit_busy <= 1'b0;
    end else begin
      credit_pointer <= credit_pointer_next;
      credit_busy <= credit_load || (credit_busy && !credit_done);
    end
  end

  always_ff @(posedge clk) begin
    if (credit_load) begin
      credit_kind <= credit_done ? queue_kind[credit_after] : queue_kind[credit_head];
      credit_slot <= credit_done ? queue_slot[credit_after] : queue_slot[credit_head];
      credit_left <= credit_done ? queue_count[credit_after] : queue_count[credit_head];
    end else if (credit_grant) begin
      credit_left <= credit_left - 1'b1;
    end
  end

  // Check arriving lines
  // A line is judged against the credits whose pulses have reached the port. A grant leaves through
  // credit_q a cycle later, while the line has already passed the input register.
  assign line_credited = line_valid && pulsed_any;
  assign tag_match = line_tag == arrival_tag;
  assign gather_line = line_credited && arrival_kind == WQ_GATHER;
  assign data_line = line_credited && arrival_kind == WQ_GATHER && tag_match;
  assign void_line = line_credited && arrival_kind == WQ_GATHER && !tag_match;
  assign fill_line = line_credited && arrival_kind == WQ_FILL && tag_match;
  assign flush_line = close_start;
  assign line_slot = close_start ? credit_slot : arrival_slot;
  assign expected_tag = arrival_tag;

  // Step the arrival side
  assign arrival_done = (line_credited && arrival_left == '0) || close_start;
  assign arrival_pointer_next = arrival_pointer + INDEX_BITS'(arrival_done);
  assign arrival_head = arrival_pointer[INDEX_BITS-1:0];
  assign arrival_after = arrival_head + 1'b1;
  assign arrival_load = (!arrival_busy || arrival_done) && arrival_pointer_next != write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_pointer <= '0;
      arrival_busy <= 1'b0;
    end else begin
      arrival_pointer <= arrival_pointer_next;
      arrival_busy <= arrival_load || (arrival_busy && !arrival_done);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_load) begin
      arrival_kind <= arrival_done ? queue_kind[arrival_after] : queue_kind[arrival_head];
      arrival_slot <= arrival_done ? queue_slot[arrival_after] : queue_slot[arrival_head];
      arrival_tag <= arrival_done ? queue_tag[arrival_after] : queue_tag[arrival_head];
      arrival_left <= arrival_done ? queue_count[arrival_after] : queue_count[arrival_head];
    end else if (line_credited) begin
      arrival_tag <= arrival_tag + 1'b1;
      arrival_left <= arrival_left - 1'b1;
    end
  end

  // Count credits and reservations
  assign outstanding_next = outstanding + CREDIT_BITS'(credit_grant) - CREDIT_BITS'(line_credited);
  assign pulsed_next = pulsed + CREDIT_BITS'(credit_q) - CREDIT_BITS'(line_credited);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      pulsed <= '0;
      pulsed_any <= 1'b0;
      fill_waiting <= 1'b0;
      reserved <= '0;
    end else begin
      outstanding <= outstanding_next;
      pulsed <= pulsed_next;
      pulsed_any <= pulsed_next != '0;
      if (line_credited && arrival_kind == WQ_FILL) begin
        fill_waiting <= 1'b0;
      end
      if (credit_grant && credit_kind == WQ_FILL) begin
        fill_waiting <= 1'b1;
      end
      reserved <= reserved
                + RESERVE_BITS'(credit_grant && credit_kind == WQ_GATHER)
                + RESERVE_BITS'(close_start)
                - RESERVE_BITS'(pack_free)
                - RESERVE_BITS'(line_sent);
    end
  end

  // Keep the sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_tag_error <= 1'b0;
      st_credit_error <= 1'b0;
    end else begin
      if (line_credited && !tag_match) begin
        st_tag_error <= 1'b1;
      end
      if (line_valid && !pulsed_any) begin
        st_credit_error <= 1'b1;
      end
    end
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

  // Check queue and credit bounds
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!item_valid || write_pointer - arrival_pointer < (INDEX_BITS + 1)'(WORK_ITEMS));
      assert (!line_credited || (arrival_busy && arrival_kind != WQ_CLOSE));
      assert (outstanding <= CREDIT_BITS'(CREDITS));
      assert (pulsed <= outstanding);
      assert (reserved <= RESERVE_BITS'(OUTPUT_LINES));
      assert (reserved >= RESERVE_BITS'(pack_free) + RESERVE_BITS'(line_sent));
    end
  end

endmodule
