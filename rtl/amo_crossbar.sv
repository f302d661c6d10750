module amo_crossbar
  import amo_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,

  input  logic [BANKS-1:0]          dispatch_valid,
  input  logic [BANKS-1:0][50:0]    dispatch_tag,
  input  logic [BANKS-1:0][3:0]     dispatch_set,
  input  logic [BANKS-1:0][2:0]     dispatch_word,
  input  logic [BANKS-1:0][63:0]    dispatch_operand,
  input  logic [BANKS-1:0][1:0]     dispatch_opcode,
  input  logic [BANKS-1:0][3:0]     dispatch_slot,

  output logic [BANKS-1:0]          elem_valid,
  output logic [BANKS-1:0][50:0]    elem_tag,
  output logic [BANKS-1:0][3:0]     elem_set,
  output logic [BANKS-1:0][2:0]     elem_word,
  output logic [BANKS-1:0][63:0]    elem_operand,
  output logic [BANKS-1:0][1:0]     elem_opcode,
  output logic [BANKS-1:0][3:0]     elem_slot
);

  always_ff @(posedge clock) begin
    if (reset)
      elem_valid <= '0;
    else
      elem_valid <= dispatch_valid;
  end

  always_ff @(posedge clock) begin
    elem_tag <= dispatch_tag;
    elem_set <= dispatch_set;
    elem_word <= dispatch_word;
    elem_operand <= dispatch_operand;
    elem_opcode <= dispatch_opcode;
    elem_slot <= dispatch_slot;
  end

endmodule
