module amo_bank_pending
  import amo_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      test_enable,

  // append from S0
  input  logic                      append,
  input  logic                      append_first,
  input  logic [5:0]                append_line,
  input  logic [2:0]                append_word,
  input  logic [1:0]                append_opcode,
  input  logic [3:0]                append_slot,
  output logic [5:0]                free_entry,
  output logic                      full,
  output logic                      empty,

  // replay
  input  logic [LINES-1:0]          ready_lines,
  input  logic                      replay_hold,
  output logic                      replay_active,
  output logic                      replay_issue,
  output logic [5:0]                replay_entry,
  output logic [5:0]                replay_line,
  output logic [2:0]                replay_word,
  output logic [1:0]                replay_opcode,
  output logic [3:0]                replay_slot,
  output logic                      replay_last,
  output logic                      replay_load,
  output logic [5:0]                replay_load_line
);

  typedef struct packed {
    logic [5:0] line;
    logic [2:0] word;
    logic [1:0] opcode;
    logic [3:0] slot;
  } entry_t;

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_LOAD,
    REPLAY_RUN
  } replay_state_t;

  entry_t entry [PENDING];
  logic [5:0] next [PENDING];
  logic [5:0] list_head [LINES];
  logic [5:0] list_tail [LINES];
  logic [PENDING-1:0] entry_clock;
  logic [PENDING-1:0] next_clock;
  logic [LINES-1:0] head_clock;
  logic [LINES-1:0] tail_clock;

  logic [5:0] free_head;
  logic [6:0] free_count;

  logic link_valid;
  logic link_first;
  logic [5:0] link_entry;
  logic [5:0] link_line;
  entry_t link_fields;
  logic [5:0] link_tail;

  replay_state_t state;
  logic candidate_valid;
  logic [5:0] candidate_line;
  logic [LINES-1:0] candidate_mask;
  logic [LINES-1:0] candidate_lines;
  logic [LINES-1:0] candidate_found;
  logic [LINES-1:0][5:0] candidate_index;
  logic [5:0] pointer;
  logic [5:0] run_tail;
  entry_t current;
  logic [5:0] current_next;

  // entry fields and list links are written in the cycle after S0, away from the
  // hit decision
  always_ff @(posedge clock) begin
    if (reset)
      link_valid <= 1'b0;
    else
      link_valid <= append;
  end

  always_ff @(posedge clock) begin
    link_first <= append_first;
    link_entry <= free_head;
    link_line <= append_line;
    link_fields <= '{line: append_line, word: append_word, opcode: append_opcode, slot: append_slot};
  end

  assign link_tail = list_tail[link_line];

  // entries
  for (genvar e = 0; e < PENDING; e++) begin : g_entry
    amo_clock_gate u_entry_gate (
      .clock(clock),
      .enable(link_valid && link_entry == 6'(e)),
      .test_enable(test_enable),
      .gated_clock(entry_clock[e])
    );

    entry_t fields;
    logic [5:0] link;

    always_ff @(posedge entry_clock[e]) begin
      fields <= link_fields;
    end

    assign entry[e] = fields;

    // next links both the line lists and the free list, and resets to a free
    // list that runs through every entry in order
    amo_clock_gate u_next_gate (
      .clock(clock),
      .enable(reset || (link_valid && !link_first && link_tail == 6'(e)) || (replay_issue && pointer == 6'(e))),
      .test_enable(test_enable),
      .gated_clock(next_clock[e])
    );

    always_ff @(posedge next_clock[e]) begin
      if (reset)
        link <= 6'(e + 1);
      else if (replay_issue)
        link <= free_head;
      else
        link <= link_entry;
    end

    assign next[e] = link;
  end

  // list pointers per line
  for (genvar l = 0; l < LINES; l++) begin : g_list
    amo_clock_gate u_head_gate (
      .clock(clock),
      .enable(link_valid && link_first && link_line == 6'(l)),
      .test_enable(test_enable),
      .gated_clock(head_clock[l])
    );

    amo_clock_gate u_tail_gate (
      .clock(clock),
      .enable(link_valid && link_line == 6'(l)),
      .test_enable(test_enable),
      .gated_clock(tail_clock[l])
    );

    logic [5:0] first;
    logic [5:0] last;

    always_ff @(posedge head_clock[l]) begin
      first <= link_entry;
    end

    always_ff @(posedge tail_clock[l]) begin
      last <= link_entry;
    end

    assign list_head[l] = first;
    assign list_tail[l] = last;
  end

  // free list
  // S0 appends and replays never share a cycle, so the free list is popped or
  // pushed, never both
  always_ff @(posedge clock) begin
    if (reset) begin
      free_head <= '0;
      free_count <= 7'(PENDING);
    end else if (append) begin
      free_head <= next[free_head];
      free_count <= free_count - 7'd1;
    end else if (replay_issue) begin
      free_head <= pointer;
      free_count <= free_count + 7'd1;
    end
  end

  assign free_entry = free_head;
  assign full = free_count == '0;
  assign empty = free_count == 7'(PENDING);

  // replay candidate, lowest ready line first
  // the line being loaded is masked, since its ready bit clears only at the edge
  for (genvar l = 0; l < LINES; l++) begin : g_mask
    assign candidate_mask[l] = state == REPLAY_LOAD && candidate_line == 6'(l);
  end

  assign candidate_lines = ready_lines & ~candidate_mask;

  // tree of pairs in six levels, the lower half winning
  // node l of a level with span 2 * width covers lines l to l + 2 * width - 1
  always_comb begin
    candidate_found = candidate_lines;
    candidate_index = '0;
    for (int width = 1; width < LINES; width *= 2) begin
      for (int l = 0; l < LINES; l += 2 * width) begin
        if (!candidate_found[l])
          candidate_index[l] = candidate_index[l + width] | 6'(width);
        candidate_found[l] = candidate_found[l] | candidate_found[l + width];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_line <= '0;
    end else begin
      candidate_valid <= candidate_found[0];
      candidate_line <= candidate_index[0];
    end
  end

  // replay sequence
  // the load cycle blocks the queue head, and an append made in the cycle before
  // it is still being linked, so its entry is taken as the tail directly
  assign current = entry[pointer];
  assign current_next = next[pointer];
  assign replay_active = state != REPLAY_IDLE;
  assign replay_issue = state == REPLAY_RUN && !replay_hold;
  assign replay_last = replay_issue && pointer == run_tail;
  assign replay_load = state == REPLAY_LOAD;
  assign replay_load_line = candidate_line;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= REPLAY_IDLE;
    end else begin
      case (state)
        REPLAY_IDLE:
          if (candidate_valid)
            state <= REPLAY_LOAD;
        REPLAY_LOAD:
          state <= REPLAY_RUN;
        default:
          if (replay_last)
            state <= candidate_valid ? REPLAY_LOAD : REPLAY_IDLE;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (state == REPLAY_LOAD) begin
      pointer <= list_head[candidate_line];
      run_tail <= (link_valid && link_line == candidate_line) ? link_entry : list_tail[candidate_line];
    end else if (replay_issue) begin
      pointer <= current_next;
    end
  end

  assign replay_entry = pointer;
  assign replay_line = current.line;
  assign replay_word = current.word;
  assign replay_opcode = current.opcode;
  assign replay_slot = current.slot;

endmodule
