// Descriptor decode and dispatch

module sge_top_decode
  import sge_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          dsc_valid,
  output logic                          dsc_ready,
  input  logic [127:0]                  dsc_data,
  input  logic [3:0]                    wq_ready,
  output logic [3:0]                    wq_valid,
  output logic [3:0][1:0]               wq_kind,
  output logic [3:0][SLOT_BITS-1:0]     wq_slot,
  output logic [3:0][TAG_BITS-1:0]      wq_tag,
  output logic [3:0][WQ_COUNT_BITS-1:0] wq_count,
  input  logic                          bc_ready,
  output logic                          bc_valid,
  output logic                          bc_kind,
  output logic [BATCH_BITS-1:0]         bc_batch,
  output logic [SLOT_BITS-1:0]          bc_slot,
  output logic [ADDR_BITS-1:0]          bc_base,
  input  logic                          free_valid,
  input  logic [SLOT_BITS-1:0]          free_slot,
  input  logic                          error_room,
  output logic                          error_valid,
  output logic [3:0]                    error_code,
  output logic [3:0]                    error_kind,
  output logic [1:0]                    error_slice,
  output logic [SLOT_BITS-1:0]          error_slot,
  output logic [BATCH_BITS-1:0]         error_batch,
  output logic [TAG_BITS-1:0]           error_tag,
  output logic [WQ_COUNT_BITS-1:0]      error_count,
  input  logic [3:0]                    slice_failed
);

  // Stored descriptor: kind, slice, slot, batch, base, tag, count
  localparam int FIELD_BITS = 4 + 2 + SLOT_BITS + BATCH_BITS + ADDR_BITS + TAG_BITS + WQ_COUNT_BITS;
  localparam int BATCH_LOW = ADDR_BITS + TAG_BITS + WQ_COUNT_BITS;

  logic [FIELD_BITS-1:0]      capture;
  logic                       port_valid_q;
  logic [FIELD_BITS-1:0]      port_q;
  logic [FIELD_BITS-1:0]      head_q;
  logic [FIELD_BITS-1:0]      middle_q;
  logic [FIELD_BITS-1:0]      tail_q;
  logic                       head_clk;
  logic                       middle_clk;
  logic                       tail_clk;
  logic [1:0]                 fifo_count_q;
  logic [1:0]                 fifo_count_next;
  logic [1:0]                 fifo_left;
  logic                       head_load;
  logic                       middle_load;
  logic                       tail_load;
  logic                       dsc_ready_q;
  logic                       push;
  logic                       pop;
  logic [FIELD_BITS-1:0]      head;
  logic [BATCH_BITS-1:0]      head_batch;
  logic                       head_set;

  logic                       decode_valid_q;
  logic [FIELD_BITS-1:0]      decode_q;
  logic                       decode_set_q;
  logic                       decode_clk;
  logic [3:0]                 kind;
  logic [1:0]                 slice;
  logic [SLOT_BITS-1:0]       slot;
  logic [BATCH_BITS-1:0]      batch;
  logic [ADDR_BITS-1:0]       base;
  logic [TAG_BITS-1:0]        tag;
  logic [WQ_COUNT_BITS-1:0]   count;

  logic [255:0]               batch_set_q;
  logic                       set_pending_q;
  logic [BATCH_BITS-1:0]      set_batch_q;
  logic [OPEN_BATCHES-1:0]    slot_open_q;
  logic [OPEN_BATCHES-1:0]    slot_closing_q;
  logic [OPEN_BATCHES-1:0][BATCH_BITS-1:0] slot_batch_q;

  logic                       is_base;
  logic                       is_open;
  logic                       is_fill;
  logic                       is_gather;
  logic                       is_close;
  logic                       slot_exists;
  logic                       target_open;
  logic                       target_closing;
  logic                       batch_open;
  logic                       batch_closing;
  logic                       queue_room;
  logic                       rule_wait;
  logic [3:0]                 code;
  logic                       error;
  logic                       wait_internal;
  logic                       accept;
  logic                       accept_good;
  logic                       set_now;
  logic [3:0]                 wq_push;
  logic [1:0]                 item_kind;
  logic [WQ_COUNT_BITS-1:0]   item_count;

  logic [3:0]                 wq_valid_q;
  logic                       bc_valid_q;
  logic                       bc_kind_q;
  logic [BATCH_BITS-1:0]      bc_batch_q;
  logic [SLOT_BITS-1:0]       bc_slot_q;
  logic [ADDR_BITS-1:0]       bc_base_q;
  logic                       bc_clk;

  // Keep the fields that some kind uses
  assign capture = {dsc_data[127:112], dsc_data[111:78], dsc_data[73:64], dsc_data[9:0]};

  // Register the port
  // Only this stage sees dsc_valid and dsc_data, and it has no clock gate. A gate enable at the port missed
  // setup, since the gated clock comes early and the port delay counts from the registers' clock.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
    end
    else begin
      port_valid_q <= dsc_valid & dsc_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_q <= capture;
  end

  // Move the port stage into a three-entry queue
  // The port stage cannot hold its entry, so the queue must always have room for it.
  // The oldest entry always sits in the head register, which keeps the batch lookup below free of a read mux.
  assign push = port_valid_q;
  assign pop = (fifo_count_q != 2'd0) & (~decode_valid_q | accept);
  assign fifo_count_next = fifo_count_q + {1'b0, push} - {1'b0, pop};
  assign fifo_left = fifo_count_q - {1'b0, pop};
  assign head_load = (pop & (fifo_count_q >= 2'd2)) | (push & (fifo_left == 2'd0));
  assign middle_load = (pop & (fifo_count_q == 2'd3)) | (push & (fifo_left == 2'd1));
  assign tail_load = push & (fifo_left == 2'd2);

  sge_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fifo_count_q >= 2'd2) begin
      head_q <= middle_q;
    end
    else begin
      head_q <= port_q;
    end
  end

  sge_clock_gate u_middle_gate (
    .clk     (clk),
    .en      (middle_load),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    if (fifo_count_q == 2'd3) begin
      middle_q <= tail_q;
    end
    else begin
      middle_q <= port_q;
    end
  end

  sge_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (tail_load),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_q <= port_q;
  end

  // Count the entries and set dsc_ready
  // dsc_ready does not see dsc_valid, so after this edge the queue must keep room for a descriptor taken now
  // and for one more in the next cycle. Three entries keep one descriptor a cycle flowing, and two would not.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_count_q <= 2'd0;
      dsc_ready_q <= 1'b0;
    end
    else begin
      fifo_count_q <= fifo_count_next;
      dsc_ready_q <= (fifo_count_next < 2'd2) | ((fifo_count_next == 2'd2) & ~dsc_ready_q);
    end
  end

  // Look up the batch valid bit one cycle ahead
  // Base sets accepted in this cycle or the one before are forwarded, since their bits are not yet written.
  assign head = head_q;
  assign head_batch = head[BATCH_LOW +: BATCH_BITS];
  assign head_set = batch_set_q[head_batch]
                  | (set_now & (batch == head_batch))
                  | (set_pending_q & (set_batch_q == head_batch));

  sge_clock_gate u_decode_gate (
    .clk     (clk),
    .en      (pop),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_q <= head;
    decode_set_q <= head_set;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid_q <= 1'b0;
    end
    else begin
      decode_valid_q <= pop | (decode_valid_q & ~accept);
    end
  end

  assign {kind, slice, slot, batch, base, tag, count} = decode_q;

  // Decode the kind
  assign is_base = kind == 4'd1;
  assign is_open = kind == 4'd2;
  assign is_fill = kind == 4'd3;
  assign is_gather = kind == 4'd4;
  assign is_close = kind == 4'd5;

  // Look up the slot and the batch
  assign slot_exists = slot < SLOT_BITS'(OPEN_BATCHES);

  always_comb begin
    target_open = 1'b0;
    target_closing = 1'b0;
    batch_open = 1'b0;
    batch_closing = 1'b0;
    for (int s = 0; s < OPEN_BATCHES; s++) begin
      if (slot == SLOT_BITS'(s)) begin
        target_open = slot_open_q[s];
        target_closing = slot_closing_q[s];
      end
      if (slot_batch_q[s] == batch) begin
        batch_open = batch_open | slot_open_q[s];
        batch_closing = batch_closing | slot_closing_q[s];
      end
    end
  end

  // Apply the wait rules
  assign queue_room = wq_ready[slice];
  assign rule_wait = (is_open & (target_closing | batch_closing))
                   | (is_base & batch_closing)
                   | ((is_fill | is_gather) & ~queue_room)
                   | (is_close & ~(&wq_ready));

  // Find the first error
  always_comb begin
    if (~(is_base | is_open | is_fill | is_gather | is_close)) begin
      code = 4'd1;
    end
    else if (((is_open | is_gather | is_close) & ~slot_exists) | (is_fill & (tag[4:0] != 5'd0))) begin
      code = 4'd2;
    end
    else if (is_open & target_open) begin
      code = 4'd3;
    end
    else if ((is_gather | is_close) & ~target_open) begin
      code = 4'd4;
    end
    else if (is_open & ~decode_set_q) begin
      code = 4'd5;
    end
    else if ((is_open | is_base) & batch_open) begin
      code = 4'd6;
    end
    else if ((is_fill | is_gather) & slice_failed[slice]) begin
      code = 4'd7;
    end
    else begin
      code = 4'd0;
    end
  end

  assign error = code != 4'd0;

  // Accept the descriptor
  // Beyond the rules, a descriptor also waits for room in the error queue or the batch command queue that it needs.
  assign wait_internal = (error & ~error_room) | ((is_open | is_base) & ~error & ~bc_ready);
  assign accept = decode_valid_q & ~rule_wait & ~wait_internal;
  assign accept_good = accept & ~error;
  assign set_now = accept_good & is_base;

  // Set a batch valid bit one cycle after its base set
  // The delay keeps the 256 bit enables off the accept path, and the lookup forwards the pending bit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_pending_q <= 1'b0;
    end
    else begin
      set_pending_q <= set_now;
    end
  end

  always_ff @(posedge clk) begin
    if (set_now) begin
      set_batch_q <= batch;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      batch_set_q <= '0;
    end
    else if (set_pending_q) begin
      batch_set_q[set_batch_q] <= 1'b1;
    end
  end

  // Update slot states
  for (genvar s = 0; s < OPEN_BATCHES; s++) begin : g_slot
    logic open_here;
    logic close_here;
    logic free_here;
    logic open_q;
    logic closing_q;
    logic [BATCH_BITS-1:0] batch_q;

    assign open_here = accept_good & is_open & (slot == SLOT_BITS'(s));
    assign close_here = accept_good & is_close & (slot == SLOT_BITS'(s));
    assign free_here = free_valid & (free_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        open_q <= 1'b0;
        closing_q <= 1'b0;
      end
      else begin
        if (open_here) begin
          open_q <= 1'b1;
        end
        else if (close_here) begin
          open_q <= 1'b0;
        end
        if (close_here) begin
          closing_q <= 1'b1;
        end
        else if (free_here) begin
          closing_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (open_here) begin
        batch_q <= batch;
      end
    end

    assign slot_open_q[s] = open_q;
    assign slot_closing_q[s] = closing_q;
    assign slot_batch_q[s] = batch_q;
  end

  // Dispatch work items
  // A discarded fill or gather still goes to its slice, so that its lines are taken and credited.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      wq_push[n] = accept & (((is_fill | is_gather) & (slice == 2'(n))) | (is_close & ~error));
    end
  end

  always_comb begin
    if (is_close) begin
      item_kind = WQ_CLOSE;
    end
    else if (error) begin
      item_kind = WQ_DISCARD;
    end
    else if (is_fill) begin
      item_kind = WQ_FILL;
    end
    else begin
      item_kind = WQ_GATHER;
    end
  end

  assign item_count = is_fill ? '0 : count;

  for (genvar n = 0; n < 4; n++) begin : g_queue
    logic                     item_clk;
    logic [1:0]               kind_q;
    logic [SLOT_BITS-1:0]     slot_q;
    logic [TAG_BITS-1:0]      tag_q;
    logic [WQ_COUNT_BITS-1:0] count_q;

    sge_clock_gate u_item_gate (
      .clk     (clk),
      .en      (wq_push[n]),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .gclk    (item_clk)
    );

    always_ff @(posedge item_clk) begin
      kind_q <= item_kind;
      slot_q <= slot;
      tag_q <= tag;
      count_q <= item_count;
    end

    assign wq_kind[n] = kind_q;
    assign wq_slot[n] = slot_q;
    assign wq_tag[n] = tag_q;
    assign wq_count[n] = count_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wq_valid_q <= 4'd0;
    end
    else begin
      wq_valid_q <= wq_push;
    end
  end

  // Send batch commands
  sge_clock_gate u_bc_gate (
    .clk     (clk),
    .en      (accept_good & (is_open | is_base)),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_kind_q <= is_open;
    bc_batch_q <= batch;
    bc_slot_q <= slot;
    bc_base_q <= base;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid_q <= 1'b0;
    end
    else begin
      bc_valid_q <= accept_good & (is_open | is_base);
    end
  end

  // Lower dsc_ready in the cycle that the reset arrives, before the register clears
  assign dsc_ready = dsc_ready_q & reset_n;
  assign wq_valid = wq_valid_q;
  assign bc_valid = bc_valid_q;
  assign bc_kind = bc_kind_q;
  assign bc_batch = bc_batch_q;
  assign bc_slot = bc_slot_q;
  assign bc_base = bc_base_q;

  // Report a discarded descriptor
  assign error_valid = accept & error;
  assign error_code = code;
  assign error_kind = kind;
  assign error_slice = slice;
  assign error_slot = slot;
  assign error_batch = batch;
  assign error_tag = tag;
  assign error_count = count;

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

  // Check the queue and the slot states
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!(push && fifo_left == 2'd3));
      assert ((slot_open_q & slot_closing_q) == '0);
      assert (!(free_valid && !slot_closing_q[free_slot]));
    end
  end

endmodule
