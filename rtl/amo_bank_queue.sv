module amo_bank_queue
  import amo_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          elem_valid,
  input  logic [50:0]   elem_tag,
  input  logic [3:0]    elem_set,
  input  logic [2:0]    elem_word,
  input  logic [63:0]   elem_operand,
  input  logic [1:0]    elem_opcode,
  input  logic [3:0]    elem_slot,

  input  logic          pop,
  output logic          head_valid,
  output logic [50:0]   head_tag,
  output logic [3:0]    head_set,
  output logic [2:0]    head_word,
  output logic [63:0]   head_operand,
  output logic [1:0]    head_opcode,
  output logic [3:0]    head_slot,
  output logic          store_empty,
  output logic [3:0]    store_set,
  output logic          credit_return
);

  // the head register is one of the QUEUE_DEPTH entries
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  typedef struct packed {
    logic [50:0] tag;
    logic [3:0]  set;
    logic [2:0]  word;
    logic [63:0] operand;
    logic [1:0]  opcode;
    logic [3:0]  slot;
  } element_t;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(STORE_DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  element_t incoming;
  element_t store [STORE_DEPTH];
  element_t head;
  element_t store_out;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] count;
  logic head_free;
  logic take_store;
  logic take_incoming;
  logic push;
  logic head_clock;
  logic [STORE_DEPTH-1:0] store_clock;

  assign incoming = '{tag: elem_tag, set: elem_set, word: elem_word, operand: elem_operand, opcode: elem_opcode, slot: elem_slot};
  assign store_out = store[read_pointer];

  // an element that finds the store empty and the head free goes straight to the head
  assign store_empty = count == '0;
  assign head_free = ~head_valid | pop;
  assign take_store = head_free & ~store_empty;
  assign take_incoming = head_free & store_empty & elem_valid;
  assign push = elem_valid & ~take_incoming;

  // store entries
  // the entry at the write pointer is written whenever an element arrives, so the
  // gate enable does not wait for the head decision. The pointer moves only on push.
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
    amo_clock_gate u_gate (
      .clock(clock),
      .enable(elem_valid && write_pointer == POINTER_BITS'(e)),
      .test_enable(test_enable),
      .gated_clock(store_clock[e])
    );

    element_t value;

    always_ff @(posedge store_clock[e]) begin
      value <= incoming;
    end

    assign store[e] = value;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (take_store)
        read_pointer <= advance(read_pointer);
      if (push)
        write_pointer <= advance(write_pointer);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(take_store);
    end
  end

  // head entry
  amo_clock_gate u_head_gate (
    .clock(clock),
    .enable(head_free),
    .test_enable(test_enable),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= store_empty ? incoming : store_out;
  end

  always_ff @(posedge clock) begin
    if (reset)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= ~store_empty | elem_valid;
  end

  always_ff @(posedge clock) begin
    if (reset)
      credit_return <= 1'b0;
    else
      credit_return <= pop;
  end

  assign store_set = store_out.set;

  assign head_tag = head.tag;
  assign head_set = head.set;
  assign head_word = head.word;
  assign head_operand = head.operand;
  assign head_opcode = head.opcode;
  assign head_slot = head.slot;

endmodule
