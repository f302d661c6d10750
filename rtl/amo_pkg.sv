package amo_pkg;

  // sizes
  localparam int BANKS = 8;
  localparam int LANES = 4;
  localparam int SLOTS = 16;
  localparam int WAYS = 4;
  localparam int SETS = 16;
  localparam int LINES = 64;
  localparam int PENDING = 64;
  localparam int TAG_BITS = 51;
  localparam int LINE_ADDR_BITS = 58;

  // bank input queue depth: the smallest that covers the four-cycle credit
  // round trip, and the nearest to the planned bank size
  localparam int QUEUE_DEPTH = 4;

  // header opcodes
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_AND = 2'd1;
  localparam logic [1:0] OP_OR = 2'd2;
  localparam logic [1:0] OP_XOR = 2'd3;

  // completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_LENGTH = 2'd1;

endpackage
