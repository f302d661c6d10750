module amo_bank_pipe
  import amo_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,

  // S0 issue
  input  logic                  issue,
  input  logic                  issue_replay,
  input  logic [5:0]            issue_line,
  input  logic [2:0]            issue_word,
  input  logic [1:0]            issue_opcode,
  input  logic [3:0]            issue_slot,
  input  logic [63:0]           issue_operand,

  // macro read data in S1
  input  logic [3:0][63:0]      read_data,
  input  logic [63:0]           replay_operand,

  // S3 write
  output logic                  write_valid,
  output logic [5:0]            write_line,
  output logic [2:0]            write_word,
  output logic [63:0]           write_data,

  output logic                  retire_valid,
  output logic [3:0]            retire_slot,
  output logic                  in_flight
);

  logic s1_valid;
  logic s1_replay;
  logic [8:0] s1_address;
  logic [1:0] s1_opcode;
  logic [3:0] s1_slot;
  logic [63:0] s1_operand;
  logic s1_match_s2;
  logic s1_match_s3;
  logic s1_match_s4;
  logic [63:0] s1_base;

  logic s2_valid;
  logic [8:0] s2_address;
  logic [1:0] s2_opcode;
  logic [3:0] s2_slot;
  logic s2_forward;
  logic [63:0] s2_base;
  logic [63:0] s2_operand;
  logic [63:0] s2_old;
  logic [63:0] s2_result;

  logic s3_valid;
  logic [8:0] s3_address;
  logic [63:0] s3_result;

  logic s4_valid;
  logic [8:0] s4_address;
  logic [63:0] s4_data;

  // S1, macro read in flight
  always_ff @(posedge clock) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue;
  end

  always_ff @(posedge clock) begin
    s1_replay <= issue_replay;
    s1_address <= {issue_line, issue_word};
    s1_opcode <= issue_opcode;
    s1_slot <= issue_slot;
    s1_operand <= issue_operand;
  end

  // forward selection
  // the op one ahead is forwarded from the S2 result in S2 itself. The ops two and
  // three ahead are taken here from S3 and from the word written on this read's own
  // edge, which the macro returns as the old word.
  assign s1_match_s2 = s2_valid && s2_address == s1_address;
  assign s1_match_s3 = s3_valid && s3_address == s1_address;
  assign s1_match_s4 = s4_valid && s4_address == s1_address;

  always_comb begin
    if (s1_match_s3)
      s1_base = s3_result;
    else if (s1_match_s4)
      s1_base = s4_data;
    else
      s1_base = read_data[s1_address[2:1]];
  end

  always_ff @(posedge clock) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clock) begin
    s2_address <= s1_address;
    s2_opcode <= s1_opcode;
    s2_slot <= s1_slot;
    s2_forward <= s1_match_s2;
    s2_base <= s1_base;
    s2_operand <= s1_replay ? replay_operand : s1_operand;
  end

  // S2, accumulate
  assign s2_old = s2_forward ? s3_result : s2_base;

  always_comb begin
    case (s2_opcode)
      OP_ADD: s2_result = s2_old + s2_operand;
      OP_AND: s2_result = s2_old & s2_operand;
      OP_OR: s2_result = s2_old | s2_operand;
      default: s2_result = s2_old ^ s2_operand;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      s3_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      retire_valid <= s2_valid;
    end
  end

  always_ff @(posedge clock) begin
    s3_address <= s2_address;
    s3_result <= s2_result;
    retire_slot <= s2_slot;
  end

  // S3 writes, S4 keeps the written word for one more read
  always_ff @(posedge clock) begin
    if (reset)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clock) begin
    s4_address <= s3_address;
    s4_data <= s3_result;
  end

  assign write_valid = s3_valid;
  assign write_line = s3_address[8:3];
  assign write_word = s3_address[2:0];
  assign write_data = s3_result;
  assign in_flight = s1_valid | s2_valid | s3_valid;

endmodule
