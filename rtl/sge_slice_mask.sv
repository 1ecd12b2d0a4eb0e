// Slice mask lookup

module sge_slice_mask
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   gather_line,
  input  logic                   data_line,
  input  logic                   void_line,
  input  logic                   fill_line,
  input  logic                   flush_line,
  input  logic [SLOT_BITS-1:0]   line_slot,
  input  logic [TAG_BITS-1:0]    expected_tag,
  input  logic [LINE_BITS-1:0]   line_data,
  output logic                   fill_busy,
  output logic                   mask_valid,
  output logic                   mask_flush,
  output logic [SLOT_BITS-1:0]   mask_slot,
  output logic [LINE_BITS-1:0]   mask_data,
  output logic [MASK_BITS-1:0]   mask_bits
);

  localparam int WORD_BITS = 64;
  localparam int WORD_ADDR_BITS = 8;
  localparam int FILL_WORDS = 8;
  localparam int GROUP_BITS = 5;

  logic                      fill_valid;
  logic [GROUP_BITS-1:0]     fill_group;
  logic [2:0]                fill_index;
  logic [LINE_BITS-1:0]      fill_data;
  logic                      fill_clock;
  logic                      fill_hit;
  logic [MASK_BITS-1:0]      fill_mask;
  logic                      kept_valid;
  logic [WORD_ADDR_BITS-1:0] kept_address;
  logic [WORD_BITS-1:0]      kept_word;
  logic                      kept_clock;
  logic                      kept_hit;
  logic                      bank_read;
  logic                      bank_read_done;
  logic                      bank_write;
  logic [WORD_ADDR_BITS-1:0] bank_address;
  logic [WORD_BITS-1:0]      bank_write_word;
  logic [WORD_BITS-1:0]      bank_word;
  logic                      stage_load;
  logic                      stage_clock;
  logic [3:0]                lane;
  logic [3:0]                bank_lane;
  logic [3:0]                kept_lane;
  logic [MASK_BITS-1:0]      alternate_mask;

  // Look up the mask.
  // A line with a wrong tag still reads the bank, which keeps the tag compare off the bank pins.
  assign fill_hit = fill_valid && fill_group == expected_tag[TAG_BITS-1:TAG_BITS-GROUP_BITS];
  assign kept_hit = kept_valid && kept_address == expected_tag[TAG_BITS-1:2];
  assign bank_read = gather_line && !fill_hit && !kept_hit;
  assign fill_mask = fill_data[MASK_BITS*expected_tag[GROUP_BITS-1:0] +: MASK_BITS];

  // Write the fill buffer in idle cycles
  assign bank_write = fill_valid && !bank_read;
  assign bank_address = bank_read ? expected_tag[TAG_BITS-1:2] : {fill_group, fill_index};
  assign bank_write_word = fill_data[WORD_BITS*fill_index +: WORD_BITS];

  sge_sram_256x64 u_bank (
    .clk   (clk),
    .ce    (bank_read || bank_write),
    .we    (bank_write),
    .addr  (bank_address),
    .wdata (bank_write_word),
    .rdata (bank_word)
  );

  // Take a fill line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_index <= '0;
    end else begin
      if (bank_write) begin
        fill_index <= fill_index + 1'b1;
      end
      if (bank_write && fill_index == 3'(FILL_WORDS - 1)) begin
        fill_valid <= 1'b0;
      end
      if (fill_line) begin
        fill_valid <= 1'b1;
        fill_index <= '0;
      end
    end
  end

  assign fill_busy = fill_valid;

  sge_clock_gate u_fill_gate (
    .clk     (clk),
    .en      (fill_line),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_group <= expected_tag[TAG_BITS-1:TAG_BITS-GROUP_BITS];
    fill_data <= line_data;
  end

  // Keep the last word read.
  // A fill drops the kept word, so that a refilled group is read again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
      bank_read_done <= 1'b0;
    end else begin
      bank_read_done <= bank_read;
      if (bank_read) begin
        kept_valid <= 1'b1;
      end
      if (fill_line) begin
        kept_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read) begin
      kept_address <= expected_tag[TAG_BITS-1:2];
    end
  end

  sge_clock_gate u_kept_gate (
    .clk     (clk),
    .en      (bank_read_done),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (kept_clock)
  );

  always_ff @(posedge kept_clock) begin
    kept_word <= bank_word;
  end

  // Register the line and its lane selects
  assign lane = 4'b0001 << expected_tag[1:0];

  assign stage_load = data_line || void_line || flush_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= stage_load;
    end
  end

  sge_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (stage_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    mask_flush <= flush_line;
    mask_slot <= line_slot;
    mask_data <= line_data;
    bank_lane <= (data_line && !fill_hit && !kept_hit) ? lane : '0;
    kept_lane <= (data_line && kept_hit && !fill_hit) ? lane : '0;
    alternate_mask <= (data_line && fill_hit) ? fill_mask : '0;
  end

  // Select the mask
  always_comb begin
    mask_bits = alternate_mask;
    for (int l = 0; l < 4; l++) begin
      mask_bits = mask_bits | ({MASK_BITS{bank_lane[l]}} & bank_word[MASK_BITS*l +: MASK_BITS]);
      mask_bits = mask_bits | ({MASK_BITS{kept_lane[l]}} & kept_word[MASK_BITS*l +: MASK_BITS]);
    end
  end

endmodule
