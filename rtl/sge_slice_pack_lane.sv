// Slice pack lane

module sge_slice_pack_lane
  import sge_pkg::*;
#(
  parameter int WIDTH = 4
) (
  input  logic [3:0]                      residual,
  input  logic [ELEMENTS-2:0]             below,
  input  logic                            emit,
  input  logic [ELEMENTS-1:0][WIDTH-1:0]  line,
  input  logic [ELEMENTS-2:0][WIDTH-1:0]  partial,
  output logic [ELEMENTS-1:0][WIDTH-1:0]  merged,
  output logic [ELEMENTS-2:0][WIDTH-1:0]  remainder
);

  logic [ELEMENTS-1:0][WIDTH-1:0] rotate1;
  logic [ELEMENTS-1:0][WIDTH-1:0] rotate2;
  logic [ELEMENTS-1:0][WIDTH-1:0] rotate4;
  logic [ELEMENTS-1:0][WIDTH-1:0] rotated;

  // Rotate up by the residual
  for (genvar x = 0; x < ELEMENTS; x++) begin : g_rotate
    assign rotate1[x] = residual[0] ? line[(x+ELEMENTS-1)%ELEMENTS] : line[x];
    assign rotate2[x] = residual[1] ? rotate1[(x+ELEMENTS-2)%ELEMENTS] : rotate1[x];
    assign rotate4[x] = residual[2] ? rotate2[(x+ELEMENTS-4)%ELEMENTS] : rotate2[x];
    assign rotated[x] = residual[3] ? rotate4[(x+ELEMENTS-8)%ELEMENTS] : rotate4[x];
  end

  // Merge below the residual.
  // An emitted line leaves only its wrapped part in the partial line.
  for (genvar x = 0; x < ELEMENTS - 1; x++) begin : g_merge
    assign merged[x] = below[x] ? partial[x] : rotated[x];
    assign remainder[x] = below[x] ? (emit ? rotated[x] : partial[x]) : (emit ? '0 : rotated[x]);
  end

  assign merged[ELEMENTS-1] = rotated[ELEMENTS-1];

endmodule
