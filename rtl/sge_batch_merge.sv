// Batch unit line input and close merge

module sge_batch_merge (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [3:0]         grant,
  input  logic [3:0][511:0]  line_data,
  input  logic [3:0][1:0]    line_slot,
  input  logic [3:0][4:0]    line_count,
  input  logic [3:0]         line_last,
  output logic               input_valid,
  output logic               merge_valid,
  output logic [511:0]       merge_data,
  output logic [1:0]         merge_slot,
  output logic [4:0]         merge_count,
  output logic               merge_close,
  output logic               suppress,
  output logic               close_done
);

  logic               input_valid_q;
  logic [511:0]       input_data_q;
  logic [1:0]         input_slot_q;
  logic [4:0]         input_count_q;
  logic               input_last_q;
  logic [511:0]       west_data;
  logic [511:0]       east_data;
  logic [511:0]       select_data;
  logic [1:0]         select_slot;
  logic [4:0]         select_count;
  logic               select_last;
  logic               input_clk;

  logic [14:0][31:0]  buffer_q;
  logic [3:0]         residual_q;
  logic [1:0]         arrivals_q;
  logic [1:0]         close_slot_q;
  logic               flush_q;
  logic               suppress_q;
  logic               buffer_clk;

  logic [4:0]         taken;
  logic [15:0][31:0]  masked;
  logic [15:0][31:0]  rotate_1;
  logic [15:0][31:0]  rotate_2;
  logic [15:0][31:0]  rotate_4;
  logic [15:0][31:0]  rotated;
  logic [15:0][31:0]  merged;
  logic [14:0][31:0]  buffer_next;
  logic [4:0]         total;
  logic               overflow;
  logic [3:0]         residual_next;
  logic               take_last;
  logic               fourth;
  logic               flush_now;
  logic               flush_start;

  logic               load_full;
  logic               load_merged;
  logic               load_marker;
  logic               load_data;
  logic               merge_valid_q;
  logic [511:0]       merge_data_q;
  logic [1:0]         merge_slot_q;
  logic [4:0]         merge_count_q;
  logic               merge_close_q;
  logic               merge_clk;

  // Select the granted line.
  // Slices 0 and 2 sit in the west column and 1 and 3 in the east, so each column is merged first to keep wires short.
  always_comb begin
    west_data = ({512{grant[0]}} & line_data[0]) | ({512{grant[2]}} & line_data[2]);
    east_data = ({512{grant[1]}} & line_data[1]) | ({512{grant[3]}} & line_data[3]);
    select_data = west_data | east_data;
    select_slot = '0;
    select_count = '0;
    select_last = 1'b0;
    for (int n = 0; n < 4; n++) begin
      select_slot = select_slot | ({2{grant[n]}} & line_slot[n]);
      select_count = select_count | ({5{grant[n]}} & line_count[n]);
      select_last = select_last | (grant[n] & line_last[n]);
    end
  end

  // Capture it in the input register
  sge_clock_gate u_input_gate (
    .clk     (clk),
    .en      (|grant),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= select_data;
    input_slot_q <= select_slot;
    input_count_q <= select_count;
    input_last_q <= select_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end
    else begin
      input_valid_q <= |grant;
    end
  end

  // Mask off elements beyond the count of a last line
  // A flush cycle merges zero elements, so the merged line is then the buffer padded with zeros.
  assign take_last = input_valid_q & input_last_q;
  assign taken = take_last ? input_count_q : 5'd0;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      masked[i] = (5'(i) < taken) ? input_data_q[32*i +: 32] : 32'd0;
    end
  end

  // Rotate up by the residual count
  assign rotate_1 = residual_q[0] ? {masked[14:0], masked[15]} : masked;
  assign rotate_2 = residual_q[1] ? {rotate_1[13:0], rotate_1[15:14]} : rotate_1;
  assign rotate_4 = residual_q[2] ? {rotate_2[11:0], rotate_2[15:12]} : rotate_2;
  assign rotated = residual_q[3] ? {rotate_4[7:0], rotate_4[15:8]} : rotate_4;

  // Merge below the residual count
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      merged[i] = (4'(i) < residual_q) ? buffer_q[i] : rotated[i];
    end
    merged[15] = rotated[15];
  end

  assign total = {1'b0, residual_q} + taken;
  assign overflow = total[4];
  assign residual_next = total[3:0];

  // Keep the wrapped elements after a full line
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      if (overflow) begin
        buffer_next[i] = (4'(i) < residual_next) ? rotated[i] : 32'd0;
      end
      else begin
        buffer_next[i] = merged[i];
      end
    end
  end

  sge_clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (take_last),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_q <= buffer_next;
  end

  // Track the close in progress
  assign fourth = take_last & (arrivals_q == 2'd3);
  assign flush_start = fourth & (residual_next != 4'd0);
  assign flush_now = flush_q & ~input_valid_q;
  assign close_done = (fourth & (residual_next == 4'd0)) | flush_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      residual_q <= 4'd0;
      arrivals_q <= 2'd0;
      flush_q <= 1'b0;
      suppress_q <= 1'b0;
      close_slot_q <= 2'd0;
    end
    else begin
      suppress_q <= flush_start;
      if (take_last) begin
        residual_q <= residual_next;
        arrivals_q <= arrivals_q + 2'd1;
        close_slot_q <= input_slot_q;
      end
      else if (flush_now) begin
        residual_q <= 4'd0;
      end
      if (flush_start) begin
        flush_q <= 1'b1;
      end
      else if (flush_now) begin
        flush_q <= 1'b0;
      end
    end
  end

  // Choose the merge output
  // The fourth last line of a close ends the close on the line it completes, or on a marker that carries no data.
  assign load_full = input_valid_q & ~input_last_q;
  assign load_merged = take_last & overflow;
  assign load_marker = fourth & ~overflow & (residual_next == 4'd0);
  assign load_data = load_full | load_merged | flush_now;

  sge_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (load_data),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (load_full) begin
      merge_data_q <= input_data_q;
    end
    else begin
      merge_data_q <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_now) begin
      merge_slot_q <= close_slot_q;
      merge_count_q <= {1'b0, residual_q};
      merge_close_q <= 1'b1;
    end
    else begin
      merge_slot_q <= input_slot_q;
      merge_count_q <= load_marker ? 5'd0 : 5'd16;
      merge_close_q <= load_marker | (fourth & (residual_next == 4'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid_q <= 1'b0;
    end
    else begin
      merge_valid_q <= load_data | load_marker;
    end
  end

  assign input_valid = input_valid_q;
  assign merge_valid = merge_valid_q;
  assign merge_data = merge_data_q;
  assign merge_slot = merge_slot_q;
  assign merge_count = merge_count_q;
  assign merge_close = merge_close_q;
  assign suppress = suppress_q;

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

  // Check the close sequence
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!(input_valid_q && !input_last_q && input_count_q != 5'd16));
      assert (!(take_last && input_count_q > 5'd15));
      assert (!(take_last && arrivals_q != 2'd0 && input_slot_q != close_slot_q));
      assert (!(take_last && flush_q));
    end
  end

endmodule
