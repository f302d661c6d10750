module amo_completion_queue
  import amo_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,

  input  logic [SLOTS-1:0]          push,
  input  logic [SLOTS-1:0][15:0]    slot_id,
  input  logic [SLOTS-1:0]          slot_error,

  output logic                      cpl_valid,
  input  logic                      cpl_ready,
  output logic [15:0]               cpl_id,
  output logic [1:0]                cpl_status,

  output logic                      release_valid,
  output logic [3:0]                release_slot
);

  logic [SLOTS-1:0][3:0] queue;
  logic [4:0] read_pointer;
  logic [4:0] write_pointer;

  logic out_valid;
  logic [3:0] out_slot;
  logic out_error;
  logic push_any;
  logic [3:0] push_slot;
  logic [15:0] push_id;
  logic push_error;
  logic [3:0] head_slot;
  logic queue_empty;
  logic take;

  logic [4:0] taken_read_pointer;
  logic [4:0] taken_write_pointer;
  logic taken_valid;
  logic taken_error;
  logic [3:0] taken_slot;
  logic [15:0] taken_id;
  logic [4:0] held_write_pointer;

  always_comb begin
    push_any = 1'b0;
    push_slot = '0;
    push_id = '0;
    push_error = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (push[slot]) begin
        push_any = 1'b1;
        push_slot = push_slot | 4'(slot);
        push_id = push_id | slot_id[slot];
        push_error = push_error | slot_error[slot];
      end
    end
  end

  // pointers carry a wrap bit, so no count sits behind cpl_ready
  assign head_slot = queue[read_pointer[3:0]];
  assign queue_empty = read_pointer == write_pointer;

  // next state with the output taken and with it held
  // cpl_ready arrives late, so it only picks between the two as the last gate before the registers
  always_comb begin
    if (queue_empty) begin
      taken_read_pointer = read_pointer;
      taken_write_pointer = write_pointer;
      taken_valid = push_any;
      taken_error = push_error;
      taken_slot = push_slot;
      taken_id = push_id;
    end else begin
      taken_read_pointer = read_pointer + 5'd1;
      taken_write_pointer = write_pointer + 5'(push_any);
      taken_valid = 1'b1;
      taken_error = slot_error[head_slot];
      taken_slot = head_slot;
      taken_id = slot_id[head_slot];
    end
  end

  assign held_write_pointer = write_pointer + 5'(push_any);
  assign take = cpl_ready | ~out_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      out_valid <= 1'b0;
      out_error <= 1'b0;
    end else if (take) begin
      read_pointer <= taken_read_pointer;
      write_pointer <= taken_write_pointer;
      out_valid <= taken_valid;
      out_error <= taken_error;
    end else begin
      write_pointer <= held_write_pointer;
    end
  end

  // a push that bypasses to the output also writes the free entry at the tail, which stays unused
  always_ff @(posedge clock) begin
    if (push_any)
      queue[write_pointer[3:0]] <= push_slot;
    if (take) begin
      out_slot <= taken_slot;
      cpl_id <= taken_id;
    end
  end

  assign cpl_valid = out_valid & ~reset;
  assign cpl_status = out_error ? STATUS_LENGTH : STATUS_OK;
  assign release_valid = cpl_valid & cpl_ready;
  assign release_slot = out_slot;

endmodule
