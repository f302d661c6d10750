module amo_dispatch
  import amo_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            test_enable,

  input  logic                            window_write,
  input  logic [LANES-1:0][BANKS-1:0]     window_request,
  input  logic [LANES-1:0][50:0]          window_tag,
  input  logic [LANES-1:0][3:0]           window_set,
  input  logic [LANES-1:0][2:0]           window_word,
  input  logic [LANES-1:0][63:0]          window_operand,
  input  logic [3:0]                      window_slot,
  input  logic [1:0]                      window_opcode,
  input  logic                            window_last,
  output logic [2:0]                      window_count,

  input  logic [BANKS-1:0]                credit_return,

  output logic [BANKS-1:0]                dispatch_valid,
  output logic [BANKS-1:0][50:0]          dispatch_tag,
  output logic [BANKS-1:0][3:0]           dispatch_set,
  output logic [BANKS-1:0][2:0]           dispatch_word,
  output logic [BANKS-1:0][63:0]          dispatch_operand,
  output logic [BANKS-1:0][1:0]           dispatch_opcode,
  output logic [BANKS-1:0][3:0]           dispatch_slot,
  output logic [SLOTS-1:0]                last_dispatched
);

  localparam int ENTRIES = 4;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][LANES-1:0] lane_pending;
  logic [ENTRIES-1:0][LANES-1:0][BANKS-1:0] entry_request;
  logic [ENTRIES-1:0][LANES-1:0][50:0] entry_tag;
  logic [ENTRIES-1:0][LANES-1:0][3:0] entry_set;
  logic [ENTRIES-1:0][LANES-1:0][2:0] entry_word;
  logic [ENTRIES-1:0][LANES-1:0][63:0] entry_operand;
  logic [ENTRIES-1:0][3:0] entry_slot;
  logic [ENTRIES-1:0][1:0] entry_opcode;
  logic [ENTRIES-1:0] entry_last;

  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;

  logic [BANKS-1:0][CREDIT_BITS-1:0] credit_count;
  logic [BANKS-1:0] credit_left;
  logic [BANKS-1:0][1:0] lane_pointer;

  logic [ENTRIES-1:0][1:0] age;
  logic [BANKS-1:0][ENTRIES-1:0] entry_any;
  logic [BANKS-1:0][ENTRIES-1:0] entry_oldest;
  logic [BANKS-1:0][ENTRIES-1:0][LANES-1:0] lane_pick;
  logic [BANKS-1:0][ENTRIES-1:0][LANES-1:0] choose;
  logic [BANKS-1:0] bank_choice;
  logic [BANKS-1:0][1:0] chosen_lane;
  logic [BANKS-1:0] credit_ok;
  logic [BANKS-1:0] bank_grant;
  logic [ENTRIES-1:0][LANES-1:0] lane_taken;

  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] entry_leave;
  logic [2:0] leave_count;
  logic [SLOTS-1:0] last_leaving;

  // oldest entry with an element for each bank
  always_comb
    for (int entry = 0; entry < ENTRIES; entry++)
      age[entry] = 2'(entry) - head;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_any[bank][entry] = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          entry_any[bank][entry] = entry_any[bank][entry] | (entry_request[entry][lane][bank] & lane_pending[entry][lane]);
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_oldest[bank][entry] = entry_any[bank][entry];
        for (int other = 0; other < ENTRIES; other++)
          if (other != entry && entry_any[bank][other] && age[other] < age[entry])
            entry_oldest[bank][entry] = 1'b0;
      end
      bank_choice[bank] = |entry_any[bank];
    end
  end

  // round robin over the lanes of one entry
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic found;
        found = 1'b0;
        lane_pick[bank][entry] = '0;
        for (int step = 0; step < LANES; step++) begin
          logic [1:0] lane;
          lane = lane_pointer[bank] + 2'(step);
          if (!found && entry_request[entry][lane][bank] && lane_pending[entry][lane]) begin
            lane_pick[bank][entry][lane] = 1'b1;
            found = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen_lane[bank] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          choose[bank][entry][lane] = entry_oldest[bank][entry] & lane_pick[bank][entry][lane];
          chosen_lane[bank] = chosen_lane[bank] | (choose[bank][entry][lane] ? 2'(lane) : 2'd0);
        end
      end
    end
  end

  // grant
  // credit_return arrives late from the banks, so everything above is settled without it, and it gates only
  // the grant, the lane's taken bit, the lane pointer and the credit count
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_ok[bank] = credit_left[bank] | credit_return[bank];
      bank_grant[bank] = bank_choice[bank] & credit_ok[bank];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_taken[entry][lane] = 1'b0;
        for (int bank = 0; bank < BANKS; bank++)
          lane_taken[entry][lane] = lane_taken[entry][lane] | (choose[bank][entry][lane] & credit_ok[bank]);
      end
    end
  end

  // element registers, lane first and then entry
  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [50:0] tag;
      logic [3:0] set;
      logic [2:0] word;
      logic [63:0] operand;
      logic [1:0] opcode;
      logic [3:0] slot;
      tag = '0;
      set = '0;
      word = '0;
      operand = '0;
      opcode = '0;
      slot = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic [50:0] lane_tag;
        logic [3:0] lane_set;
        logic [2:0] lane_word;
        logic [63:0] lane_operand;
        lane_tag = '0;
        lane_set = '0;
        lane_word = '0;
        lane_operand = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_pick[bank][entry][lane]) begin
            lane_tag = lane_tag | entry_tag[entry][lane];
            lane_set = lane_set | entry_set[entry][lane];
            lane_word = lane_word | entry_word[entry][lane];
            lane_operand = lane_operand | entry_operand[entry][lane];
          end
        end
        if (entry_oldest[bank][entry]) begin
          tag = tag | lane_tag;
          set = set | lane_set;
          word = word | lane_word;
          operand = operand | lane_operand;
          opcode = opcode | entry_opcode[entry];
          slot = slot | entry_slot[entry];
        end
      end
      dispatch_tag[bank] <= tag;
      dispatch_set[bank] <= set;
      dispatch_word[bank] <= word;
      dispatch_operand[bank] <= operand;
      dispatch_opcode[bank] <= opcode;
      dispatch_slot[bank] <= slot;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      dispatch_valid <= '0;
    else
      dispatch_valid <= bank_grant;
  end

  // credits and lane pointers
  // the count with and without the returned credit are formed apart, and credit_return picks one
  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset) begin
        credit_count[bank] <= CREDIT_BITS'(QUEUE_DEPTH);
        credit_left[bank] <= 1'b1;
        lane_pointer[bank] <= '0;
      end else begin
        logic [CREDIT_BITS-1:0] with_return;
        logic [CREDIT_BITS-1:0] without_return;
        with_return = credit_count[bank] + 1'b1 - CREDIT_BITS'(bank_choice[bank]);
        without_return = credit_count[bank] - CREDIT_BITS'(bank_choice[bank] & credit_left[bank]);
        credit_count[bank] <= credit_return[bank] ? with_return : without_return;
        credit_left[bank] <= credit_return[bank] ? with_return != '0 : without_return != '0;
        if (bank_grant[bank])
          lane_pointer[bank] <= chosen_lane[bank] + 2'd1;
      end
    end
  end

  // entries leave in order, in the cycle after their last element is taken
  always_comb
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_done[entry] = entry_valid[entry] & ~|lane_pending[entry];

  always_comb begin
    logic still;
    still = 1'b1;
    entry_leave = '0;
    leave_count = '0;
    for (int step = 0; step < ENTRIES; step++) begin
      logic [1:0] entry;
      entry = head + 2'(step);
      still = still & entry_done[entry];
      entry_leave[entry] = still;
      leave_count = leave_count + 3'(still);
    end
  end

  always_comb begin
    last_leaving = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      if (entry_leave[entry] && entry_last[entry])
        last_leaving[entry_slot[entry]] = 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      entry_valid <= '0;
      lane_pending <= '0;
      last_dispatched <= '0;
    end else begin
      head <= head + leave_count[1:0];
      count <= count - leave_count + 3'(window_write);
      if (window_write)
        tail <= tail + 2'd1;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (window_write && tail == 2'(entry)) begin
          entry_valid[entry] <= 1'b1;
          for (int lane = 0; lane < LANES; lane++)
            lane_pending[entry][lane] <= |window_request[lane];
        end else begin
          entry_valid[entry] <= entry_valid[entry] & ~entry_leave[entry];
          lane_pending[entry] <= lane_pending[entry] & ~lane_taken[entry];
        end
      end
      last_dispatched <= last_leaving;
    end
  end

  // entry contents, one clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;

    amo_clock_gate u_gate (
      .clock(clock),
      .enable(window_write && tail == 2'(entry)),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    logic [LANES-1:0][BANKS-1:0] request;
    logic [LANES-1:0][50:0] tag;
    logic [LANES-1:0][3:0] set;
    logic [LANES-1:0][2:0] word;
    logic [LANES-1:0][63:0] operand;
    logic [3:0] slot;
    logic [1:0] opcode;
    logic last;

    always_ff @(posedge entry_clock) begin
      request <= window_request;
      tag <= window_tag;
      set <= window_set;
      word <= window_word;
      operand <= window_operand;
      slot <= window_slot;
      opcode <= window_opcode;
      last <= window_last;
    end

    assign entry_request[entry] = request;
    assign entry_tag[entry] = tag;
    assign entry_set[entry] = set;
    assign entry_word[entry] = word;
    assign entry_operand[entry] = operand;
    assign entry_slot[entry] = slot;
    assign entry_opcode[entry] = opcode;
    assign entry_last[entry] = last;
  end

  // entries leaving at the next edge are already free for the ingress
  assign window_count = count - leave_count;

endmodule
