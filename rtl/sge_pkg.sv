// Dammam-SGE shared parameters

package sge_pkg;

  // Sizing parameter, accepted range 2 to 3
  localparam int OPEN_BATCHES = 2;
  localparam int SLOT_BITS = 2;

  // Line geometry
  localparam int ELEMENTS = 16;
  localparam int ELEMENT_BITS = 32;
  localparam int LINE_BITS = ELEMENTS * ELEMENT_BITS;
  localparam int COUNT_BITS = 5;

  // Return stream and masks
  localparam int TAG_BITS = 10;
  localparam int MASK_BITS = 16;
  localparam int FILL_MASKS = 32;

  // Batches and destination
  localparam int BATCH_BITS = 8;
  localparam int ADDR_BITS = 34;
  localparam int ELEMENT_COUNT_BITS = 30;
  localparam int LINE_COUNT_BITS = 16;

  // Work items
  localparam int WQ_COUNT_BITS = 10;
  localparam logic [1:0] WQ_GATHER = 2'd0;
  localparam logic [1:0] WQ_FILL = 2'd1;
  localparam logic [1:0] WQ_DISCARD = 2'd2;
  localparam logic [1:0] WQ_CLOSE = 2'd3;

  // Scan
  localparam int SCAN_CHAINS = 8;

endpackage
