// Batch unit line grant

module sge_batch_grant (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] line_valid,
  input  logic [3:0] line_more,
  input  logic [3:0] line_last,
  input  logic [6:0] stage_count,
  input  logic       input_valid,
  input  logic       merge_valid,
  input  logic       suppress,
  input  logic       close_done,
  output logic [3:0] grant
);

  localparam int STAGE_DEPTH = 64;

  logic [3:0] grant_q;
  logic [3:0] sent_q;
  logic [1:0] pointer_q;
  logic [3:0] eligible;
  logic [3:0] waiting;
  logic [3:0] request;
  logic [3:0] grant_next;
  logic [1:0] pointer_next;
  logic [3:0][3:0] ahead;
  logic [7:0] reserved;
  logic       space_ok;
  logic       granting;
  logic       close_seen;
  logic       all_last;

  // Reserve staging entries
  // Every line already granted may still need an entry, and one more entry is kept for the flush line of a close.
  assign reserved = {1'b0, stage_count} + {7'd0, |grant_q} + {7'd0, input_valid} + {7'd0, merge_valid};
  assign space_ok = reserved <= 8'(STAGE_DEPTH - 2);
  assign granting = space_ok & ~suppress;

  // Find eligible slices
  // A last line is taken only when every slice shows its last line or has sent it, so that the merged lines
  // follow every full line of the batch. No second grant in a row is given while a last line is in view,
  // because the line behind may be one.
  assign close_seen = |sent_q | |(line_valid & line_last);
  assign all_last = &(sent_q | (line_valid & line_last));

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      waiting[n] = line_valid[n] & ~grant_q[n] & (~line_last[n] | (~sent_q[n] & all_last));
      if (grant_q[n]) begin
        eligible[n] = line_more[n] & ~close_seen;
      end
      else begin
        eligible[n] = waiting[n];
      end
    end
  end

  assign request = eligible & {4{granting}};

  // Rank the slices from the pointer, ahead of the requests
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int m = 0; m < 4; m++) begin
        ahead[n][m] = 2'(m - 32'(pointer_q)) < 2'(n - 32'(pointer_q));
      end
    end
  end

  // Grant the first request in round robin order
  always_comb begin
    pointer_next = pointer_q;
    for (int n = 0; n < 4; n++) begin
      grant_next[n] = request[n] & ~|(request & ahead[n]);
      if (grant_next[n]) begin
        pointer_next = 2'(n + 1);
      end
    end
  end

  // Register grants and last-line flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= 4'd0;
      sent_q <= 4'd0;
      pointer_q <= 2'd0;
    end
    else begin
      grant_q <= grant_next;
      pointer_q <= pointer_next;
      if (close_done) begin
        sent_q <= 4'd0;
      end
      else begin
        sent_q <= sent_q | (grant_q & line_last);
      end
    end
  end

  assign grant = grant_q;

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

  // Check the grant rules
  // Backpressure is a full staging buffer, the hole kept for a flush line, or a last line that waits for the
  // other slices' last lines or for the close before it.
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert ((grant_q & ~line_valid) == 4'd0);
      assert (!(|waiting && granting) || |grant_next);
      assert (reserved <= 8'(STAGE_DEPTH));
      assert (!(close_done && |(grant_q & line_last)));
    end
  end

endmodule
