package voq_pkg;

  // sizing
  localparam int ENQ_FIFO_DEPTH = 4;
  localparam int REQ_CREDITS = 8;

  // numbering
  localparam int LANES = 4;
  localparam int SLICES = 4;
  localparam int PTR_W = 14;
  localparam int VOQ_W = 12;
  localparam int QUEUE_W = 10;
  localparam int BANKS = 8;
  localparam int ROW_W = 7;
  localparam int REQ_COUNT_W = 12;
  localparam int GRANT_COUNT_W = 14;
  localparam int GRANT_SUM_W = GRANT_COUNT_W + 1;
  localparam int COUNT_W = 16;

  // register bus
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;
  localparam int SLICE_READ_W = 4;

endpackage
