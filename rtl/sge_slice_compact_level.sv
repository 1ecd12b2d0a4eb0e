// Slice compaction level

module sge_slice_compact_level
  import sge_pkg::*;
#(
  parameter int DISTANCE = 1,
  parameter int SHIFT_BIT = 0
) (
  input  logic [ELEMENTS-1:0][ELEMENT_BITS-1:0] in_data,
  input  logic [ELEMENTS-1:0]                   in_select,
  input  logic [ELEMENTS-1:0][3:0]              in_shift,
  output logic [ELEMENTS-1:0][ELEMENT_BITS-1:0] out_data,
  output logic [ELEMENTS-1:0]                   out_select,
  output logic [ELEMENTS-1:0][3:0]              out_shift
);

  // Move each selected element down by DISTANCE where its shift has this bit set
  for (genvar x = 0; x < ELEMENTS; x++) begin : g_element
    logic stay;
    logic arrive;

    assign stay = in_select[x] && !in_shift[x][SHIFT_BIT];

    if (x + DISTANCE < ELEMENTS) begin : g_upper
      assign arrive = in_select[x+DISTANCE] && in_shift[x+DISTANCE][SHIFT_BIT];
      assign out_data[x] = ({ELEMENT_BITS{arrive}} & in_data[x+DISTANCE]) | ({ELEMENT_BITS{stay}} & in_data[x]);
      assign out_shift[x] = ({4{arrive}} & in_shift[x+DISTANCE]) | ({4{stay}} & in_shift[x]);
    end else begin : g_top
      assign arrive = 1'b0;
      assign out_data[x] = {ELEMENT_BITS{stay}} & in_data[x];
      assign out_shift[x] = {4{stay}} & in_shift[x];
    end

    assign out_select[x] = stay || arrive;
  end

endmodule
