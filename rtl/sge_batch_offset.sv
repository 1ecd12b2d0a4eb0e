// Batch unit offset table and close completion

module sge_batch_offset
  import sge_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   bc_valid,
  input  logic                                   bc_kind,
  input  logic [BATCH_BITS-1:0]                  bc_batch,
  input  logic [1:0]                             bc_slot,
  input  logic [ADDR_BITS-1:0]                   bc_base,
  output logic                                   bc_ready,
  output logic                                   cp_valid,
  output logic [1:0]                             cp_slot,
  output logic [BATCH_BITS-1:0]                  cp_batch,
  output logic [3:0]                             cp_pad,
  output logic [LINE_COUNT_BITS-1:0]             cp_lines,
  output logic [ELEMENT_COUNT_BITS-1:0]          cp_elements,
  input  logic                                   cp_ready,
  input  logic                                   head_take,
  input  logic [1:0]                             head_slot,
  input  logic [4:0]                             head_count,
  input  logic                                   head_close,
  input  logic                                   write_accept,
  input  logic                                   write_held,
  output logic [OPEN_BATCHES-1:0]                slot_ready,
  output logic [OPEN_BATCHES-1:0][ADDR_BITS-1:0] slot_address,
  output logic                                   close_busy
);

  localparam int COMMAND_BITS = 1 + BATCH_BITS + 2 + ADDR_BITS;

  logic [1:0][COMMAND_BITS-1:0]  command_q;
  logic                          command_write_q;
  logic                          command_read_q;
  logic [1:0]                    command_count_q;
  logic [1:0]                    command_count_next;
  logic                          bc_ready_q;
  logic                          head_kind;
  logic [BATCH_BITS-1:0]         head_batch;
  logic [1:0]                    head_command_slot;
  logic [ADDR_BITS-1:0]          head_base;
  logic                          command_go;

  logic                          close_valid_q;
  logic                          close_wait_q;
  logic [1:0]                    close_slot_q;
  logic [3:0]                    close_pad_q;
  logic                          close_go;
  logic [BATCH_BITS-1:0]         close_batch;
  logic [ADDR_BITS-1:0]          close_address;
  logic [ELEMENT_COUNT_BITS-1:0] close_elements;
  logic [LINE_COUNT_BITS-1:0]    close_lines;

  logic                          table_ce;
  logic                          table_we;
  logic [BATCH_BITS-1:0]         table_addr;
  logic [63:0]                   table_wdata;
  logic [63:0]                   table_rdata;
  logic                          open_load_q;
  logic [1:0]                    open_slot_q;
  logic [BATCH_BITS-1:0]         open_batch_q;

  logic [OPEN_BATCHES-1:0][ADDR_BITS-1:0]          entry_address_q;
  logic [OPEN_BATCHES-1:0][ELEMENT_COUNT_BITS-1:0] entry_elements_q;
  logic [OPEN_BATCHES-1:0][BATCH_BITS-1:0]         entry_batch_q;
  logic [OPEN_BATCHES-1:0][LINE_COUNT_BITS-1:0]    entry_lines_q;
  logic [OPEN_BATCHES-1:0]                         entry_ready_q;

  logic                          cp_valid_q;
  logic [1:0]                    cp_slot_q;
  logic [BATCH_BITS-1:0]         cp_batch_q;
  logic [3:0]                    cp_pad_q;
  logic [LINE_COUNT_BITS-1:0]    cp_lines_q;
  logic [ELEMENT_COUNT_BITS-1:0] cp_elements_q;
  logic                          cp_clk;

  // Queue batch commands, two entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_command
    logic                    command_clk;
    logic [COMMAND_BITS-1:0] stored_q;

    sge_clock_gate u_command_gate (
      .clk     (clk),
      .en      (bc_valid & (command_write_q == 1'(entry))),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .gclk    (command_clk)
    );

    always_ff @(posedge command_clk) begin
      stored_q <= {bc_kind, bc_batch, bc_slot, bc_base};
    end

    assign command_q[entry] = stored_q;
  end

  assign {head_kind, head_batch, head_command_slot, head_base} = command_q[command_read_q];

  // Share the table port
  // A close write-back goes first, and commands wait behind it with bc_ready low once the queue fills.
  assign close_go = close_valid_q & ~close_wait_q & cp_ready;
  assign command_go = ~close_go & (command_count_q != 2'd0);
  assign command_count_next = command_count_q + {1'b0, bc_valid} - {1'b0, command_go};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_write_q <= 1'b0;
      command_read_q <= 1'b0;
      command_count_q <= 2'd0;
      bc_ready_q <= 1'b0;
      open_load_q <= 1'b0;
    end
    else begin
      command_write_q <= command_write_q ^ bc_valid;
      command_read_q <= command_read_q ^ command_go;
      command_count_q <= command_count_next;
      bc_ready_q <= command_count_next == 2'd0;
      open_load_q <= command_go & head_kind;
    end
  end

  always_ff @(posedge clk) begin
    open_slot_q <= head_command_slot;
    open_batch_q <= head_batch;
  end

  // Select the closing slot's entry
  always_comb begin
    close_batch = '0;
    close_address = '0;
    close_elements = '0;
    close_lines = '0;
    for (int s = 0; s < OPEN_BATCHES; s++) begin
      if (close_slot_q == 2'(s)) begin
        close_batch = entry_batch_q[s];
        close_address = entry_address_q[s];
        close_elements = entry_elements_q[s];
        close_lines = entry_lines_q[s];
      end
    end
  end

  // Access the offset table
  // Base set writes the base with a zero count, open reads the entry, close writes the working entry back.
  assign table_ce = close_go | command_go;
  assign table_we = close_go | ~head_kind;
  assign table_addr = close_go ? close_batch : head_batch;
  assign table_wdata = close_go ? {close_address, close_elements} : {head_base, 30'd0};

  sge_sram_256x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // Keep a working entry per slot
  for (genvar s = 0; s < OPEN_BATCHES; s++) begin : g_entry
    logic                          open_here;
    logic                          line_here;
    logic                          entry_clk;
    logic [ADDR_BITS-1:0]          address_q;
    logic [ELEMENT_COUNT_BITS-1:0] elements_q;
    logic [BATCH_BITS-1:0]         batch_q;
    logic [LINE_COUNT_BITS-1:0]    lines_q;
    logic                          ready_q;

    assign open_here = open_load_q & (open_slot_q == 2'(s));
    assign line_here = head_take & (head_count != 5'd0) & (head_slot == 2'(s));

    sge_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (open_here | line_here),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    // Load at open, advance by one line
    always_ff @(posedge entry_clk) begin
      if (open_here) begin
        address_q <= table_rdata[63:30];
        elements_q <= table_rdata[29:0];
        batch_q <= open_batch_q;
        lines_q <= '0;
      end
      else begin
        address_q <= address_q + 34'd1;
        elements_q <= elements_q + {25'd0, head_count};
        lines_q <= lines_q + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ready_q <= 1'b0;
      end
      else if (open_here) begin
        ready_q <= 1'b1;
      end
      else if (close_go && close_slot_q == 2'(s)) begin
        ready_q <= 1'b0;
      end
    end

    assign entry_address_q[s] = address_q;
    assign entry_elements_q[s] = elements_q;
    assign entry_batch_q[s] = batch_q;
    assign entry_lines_q[s] = lines_q;
    assign entry_ready_q[s] = ready_q;
  end

  // Hold one close until its last line is written
  // A close with no line of its own still waits for a line of its batch that sits in the output register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_valid_q <= 1'b0;
      close_wait_q <= 1'b0;
    end
    else if (head_take && head_close) begin
      close_valid_q <= 1'b1;
      close_wait_q <= (head_count != 5'd0) | write_held;
    end
    else begin
      if (close_go) begin
        close_valid_q <= 1'b0;
      end
      if (write_accept) begin
        close_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && head_close) begin
      close_slot_q <= head_slot;
      close_pad_q <= 4'(5'd16 - head_count);
    end
  end

  // Push the close completion after the write-back
  sge_clock_gate u_cp_gate (
    .clk     (clk),
    .en      (close_go),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (cp_clk)
  );

  always_ff @(posedge cp_clk) begin
    cp_slot_q <= close_slot_q;
    cp_batch_q <= close_batch;
    cp_pad_q <= close_pad_q;
    cp_lines_q <= close_lines;
    cp_elements_q <= close_elements;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cp_valid_q <= 1'b0;
    end
    else begin
      cp_valid_q <= close_go;
    end
  end

  assign bc_ready = bc_ready_q;
  assign cp_valid = cp_valid_q;
  assign cp_slot = cp_slot_q;
  assign cp_batch = cp_batch_q;
  assign cp_pad = cp_pad_q;
  assign cp_lines = cp_lines_q;
  assign cp_elements = cp_elements_q;
  assign slot_ready = entry_ready_q;
  assign slot_address = entry_address_q;
  assign close_busy = close_valid_q;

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

  // Check the command queue and the close sequence
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!(bc_valid && command_count_q == 2'd2 && !command_go));
      assert (!(head_take && head_close && close_valid_q));
      assert (!(open_load_q && open_slot_q >= 2'(OPEN_BATCHES)));
    end
  end

endmodule
