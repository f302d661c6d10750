module amo_tracker
  import amo_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      test_enable,

  input  logic                      alloc_valid,
  input  logic [3:0]                alloc_slot,
  input  logic [15:0]               alloc_id,
  input  logic                      status_valid,
  input  logic [3:0]                status_slot,
  input  logic                      status_error,
  input  logic                      header_last,

  input  logic [BANKS-1:0]          dispatch_valid,
  input  logic [BANKS-1:0][3:0]     dispatch_slot,
  input  logic [SLOTS-1:0]          last_dispatched,

  input  logic [BANKS-1:0]          retire_valid,
  input  logic [BANKS-1:0][3:0]     retire_slot,

  input  logic                      cpl_valid,
  input  logic                      cpl_ready,
  input  logic [3:0]                release_slot,

  output logic [SLOTS-1:0]          slot_busy,
  output logic [4:0]                slots_in_flight,
  output logic [SLOTS-1:0]          finish_pick,
  output logic [SLOTS-1:0][15:0]    slot_id,
  output logic [SLOTS-1:0]          slot_error
);

  // in-flight elements of one bank are bounded by its queue, its pending table and the pipeline registers on the way
  localparam int OUTSTANDING_BITS = $clog2(BANKS * (QUEUE_DEPTH + PENDING + 8));

  logic [BANKS-1:0] retire_valid_q;
  logic [BANKS-1:0][3:0] retire_slot_q;
  logic [SLOTS-1:0][3:0] dispatched;
  logic [SLOTS-1:0][3:0] retired;
  logic [SLOTS-1:0] last_arrived;
  logic [SLOTS-1:0][OUTSTANDING_BITS-1:0] outstanding;
  logic [SLOTS-1:0] last_done;
  logic [SLOTS-1:0] finished;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] finishing;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] alloc_hit;
  logic [SLOTS-1:0] release_hit;
  logic [SLOTS-1:0] held_busy;
  logic released;

  // per-slot event counts
  always_ff @(posedge clock) begin
    if (reset) begin
      retire_valid_q <= '0;
      dispatched <= '0;
      retired <= '0;
      last_arrived <= '0;
    end else begin
      retire_valid_q <= retire_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [3:0] dispatch_sum;
        logic [3:0] retire_sum;
        dispatch_sum = '0;
        retire_sum = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          dispatch_sum = dispatch_sum + 4'(dispatch_valid[bank] && dispatch_slot[bank] == 4'(slot));
          retire_sum = retire_sum + 4'(retire_valid_q[bank] && retire_slot_q[bank] == 4'(slot));
        end
        dispatched[slot] <= dispatch_sum;
        retired[slot] <= retire_sum;
      end
      last_arrived <= last_dispatched | (header_last ? SLOTS'(1) << alloc_slot : '0);
    end
  end

  always_ff @(posedge clock)
    retire_slot_q <= retire_slot;

  // slot state
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      alloc_hit[slot] = alloc_valid && alloc_slot == 4'(slot);
      release_hit[slot] = cpl_valid && release_slot == 4'(slot);
      finishing[slot] = slot_busy[slot] & last_done[slot] & ~finished[slot]
                      & outstanding[slot] == OUTSTANDING_BITS'(retired[slot]);
    end
  end

  // lowest slot first among those finishing together, registered on its way to the completion queue
  assign candidate = finishing | waiting;
  assign pick = candidate & (~candidate + SLOTS'(1));

  // cpl_ready picks between the released and held slot state as the last gate
  // The in-flight count takes the release one cycle late, which only delays the ingress and the flush by a cycle
  // when every slot is taken, and keeps cpl_ready out of the adder.
  assign held_busy = slot_busy | alloc_hit;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_busy <= '0;
      slots_in_flight <= '0;
      outstanding <= '0;
      last_done <= '0;
      finished <= '0;
      waiting <= '0;
      finish_pick <= '0;
      released <= 1'b0;
    end else begin
      slot_busy <= cpl_ready ? held_busy & ~release_hit : held_busy;
      released <= cpl_valid & cpl_ready;
      slots_in_flight <= slots_in_flight + 5'(alloc_valid) - 5'(released);
      for (int slot = 0; slot < SLOTS; slot++)
        outstanding[slot] <= outstanding[slot] + OUTSTANDING_BITS'(dispatched[slot]) - OUTSTANDING_BITS'(retired[slot]);
      last_done <= (last_done & ~alloc_hit) | last_arrived;
      finished <= (finished & ~alloc_hit) | finishing;
      waiting <= candidate & ~pick;
      finish_pick <= pick;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic id_clock;

    amo_clock_gate u_gate (
      .clock(clock),
      .enable(alloc_hit[slot]),
      .test_enable(test_enable),
      .gated_clock(id_clock)
    );

    logic [15:0] id;

    always_ff @(posedge id_clock)
      id <= alloc_id;

    assign slot_id[slot] = id;
  end

  always_ff @(posedge clock)
    for (int slot = 0; slot < SLOTS; slot++)
      if (status_valid && status_slot == 4'(slot))
        slot_error[slot] <= status_error;

endmodule
