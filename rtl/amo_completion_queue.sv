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
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [4:0] count;

  logic out_valid;
  logic [3:0] out_slot;
  logic out_error;
  logic out_free;
  logic push_any;
  logic [3:0] push_slot;
  logic [15:0] push_id;
  logic push_error;
  logic [3:0] head_slot;
  logic queue_empty;
  logic pop;
  logic bypass;
  logic write;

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

  assign head_slot = queue[read_pointer];
  assign queue_empty = count == 5'd0;
  assign out_free = ~out_valid | cpl_ready;
  assign pop = out_free & ~queue_empty;
  assign bypass = out_free & queue_empty & push_any;
  assign write = push_any & ~bypass;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
      out_error <= 1'b0;
    end else begin
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      if (write)
        write_pointer <= write_pointer + 4'd1;
      count <= count + 5'(write) - 5'(pop);
      if (out_free)
        out_valid <= pop | bypass;
      if (pop)
        out_error <= slot_error[head_slot];
      else if (bypass)
        out_error <= push_error;
    end
  end

  always_ff @(posedge clock) begin
    if (write)
      queue[write_pointer] <= push_slot;
    if (pop) begin
      out_slot <= head_slot;
      cpl_id <= slot_id[head_slot];
    end else if (bypass) begin
      out_slot <= push_slot;
      cpl_id <= push_id;
    end
  end

  assign cpl_valid = out_valid & ~reset;
  assign cpl_status = out_error ? STATUS_LENGTH : STATUS_OK;
  assign release_valid = cpl_valid & cpl_ready;
  assign release_slot = out_slot;

endmodule
