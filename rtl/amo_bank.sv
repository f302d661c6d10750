module amo_bank
  import amo_pkg::*;
(
  input  logic          core_clk,
  input  logic          ctrl_rst_n,

  // elements from the dispatch crossbar
  input  logic          elem_valid,
  input  logic [50:0]   elem_tag,
  input  logic [3:0]    elem_set,
  input  logic [2:0]    elem_word,
  input  logic [63:0]   elem_operand,
  input  logic [1:0]    elem_opcode,
  input  logic [3:0]    elem_slot,
  output logic          credit_return,

  // retire events
  output logic          retire_valid,
  output logic [3:0]    retire_slot,

  // host memory requests
  output logic          memreq_valid,
  input  logic          memreq_ready,
  output logic          memreq_write,
  output logic [54:0]   memreq_line,
  output logic [5:0]    memreq_index,
  input  logic          wb_pull,
  output logic [255:0]  wb_data,

  // fills
  input  logic          fill_valid,
  input  logic [5:0]    fill_index,
  input  logic [511:0]  fill_data,
  output logic          fill_credit,

  // control and events
  input  logic          ctrl_flush,
  output logic          ctrl_busy,
  output logic          ctrl_hit,
  output logic          ctrl_fill_discard,

  // scan, stitched after synthesis
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
