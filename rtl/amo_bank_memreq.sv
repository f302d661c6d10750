module amo_bank_memreq (
  input  logic          clock,
  input  logic          reset,
  input  logic          test_enable,

  // pushes from S0, the writeback first when both arrive
  input  logic          push_writeback,
  input  logic          push_read,
  input  logic [54:0]   writeback_line,
  input  logic [54:0]   read_line,
  input  logic [5:0]    index,
  output logic          room_one,
  output logic          room_two,

  input  logic          writeback_full,

  output logic          memreq_valid,
  input  logic          memreq_ready,
  output logic          memreq_write,
  output logic [54:0]   memreq_line,
  output logic [5:0]    memreq_index,
  output logic          pending
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        write;
    logic [54:0] line;
    logic [5:0]  index;
  } request_t;

  request_t queue [DEPTH];
  request_t writeback_request;
  request_t read_request;
  request_t head;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [1:0] second_pointer;
  logic [2:0] count;
  logic [DEPTH-1:0] entry_clock;
  logic output_clock;
  logic load;

  assign writeback_request = '{write: 1'b1, line: writeback_line, index: index};
  assign read_request = '{write: 1'b0, line: read_line, index: index};
  assign second_pointer = write_pointer + 2'd1;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    amo_clock_gate u_gate (
      .clock(clock),
      .enable(((push_writeback || push_read) && write_pointer == 2'(e)) || (push_writeback && push_read && second_pointer == 2'(e))),
      .test_enable(test_enable),
      .gated_clock(entry_clock[e])
    );

    request_t value;

    always_ff @(posedge entry_clock[e]) begin
      value <= (push_writeback && write_pointer == 2'(e)) ? writeback_request : read_request;
    end

    assign queue[e] = value;
  end

  // a writeback leaves only once its buffer is full. The output register is
  // reloaded only when empty, so memreq_ready reaches one flop.
  assign head = queue[read_pointer];
  assign load = !memreq_valid && count != '0 && (!head.write || writeback_full);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (load)
        read_pointer <= read_pointer + 2'd1;
      write_pointer <= write_pointer + 2'(push_writeback) + 2'(push_read);
      count <= count + 3'(push_writeback) + 3'(push_read) - 3'(load);
    end
  end

  assign room_one = count != 3'(DEPTH);
  assign room_two = count <= 3'(DEPTH - 2);

  // output register
  amo_clock_gate u_output_gate (
    .clock(clock),
    .enable(load),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    memreq_write <= head.write;
    memreq_line <= head.line;
    memreq_index <= head.index;
  end

  always_ff @(posedge clock) begin
    if (reset)
      memreq_valid <= 1'b0;
    else if (memreq_valid)
      memreq_valid <= !memreq_ready;
    else
      memreq_valid <= load;
  end

  assign pending = memreq_valid | (count != '0);

endmodule
