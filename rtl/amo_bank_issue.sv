module amo_bank_issue
  import amo_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,

  // queue head
  input  logic                      head_valid,
  input  logic [50:0]               head_tag,
  input  logic [3:0]                head_set,
  input  logic [3:0]                elem_set,
  input  logic                      store_empty,
  input  logic [3:0]                store_set,
  output logic                      pop,

  // lookup copy of the current set
  input  logic [3:0]                lookup_set,
  input  logic [WAYS-1:0][50:0]     way_tag,
  input  logic [WAYS-1:0]           way_valid,
  input  logic [WAYS-1:0]           way_dirty,
  input  logic [WAYS-1:0]           way_busy,
  input  logic [1:0]                victim_way,
  input  logic                      victim_found,
  output logic                      lookup_reload,
  output logic [3:0]                lookup_read_set,

  // resources
  input  logic                      pending_full,
  input  logic                      request_room_one,
  input  logic                      request_room_two,
  input  logic                      writeback_held,

  // slots taken by other work
  input  logic                      readout_slot,
  input  logic                      fill_bubble,
  input  logic                      replay_active,
  input  logic                      flush_start,
  output logic                      walk_active,
  output logic                      head_go,

  // head outcome
  output logic                      head_issue,
  output logic [5:0]                head_line,
  output logic                      append,
  output logic                      append_first,
  output logic [5:0]                append_line,
  output logic                      install,
  output logic [1:0]                install_way,
  output logic                      touch,
  output logic [1:0]                touch_way,

  // miss path and flush walk
  output logic                      push_writeback,
  output logic                      push_read,
  output logic [54:0]               writeback_line,
  output logic [54:0]               read_line,
  output logic [5:0]                request_index,
  output logic                      invalidate,
  output logic [5:0]                invalidate_line
);

  logic [WAYS-1:0] match;
  logic hit;
  logic hit_busy;
  logic [1:0] hit_way;
  logic victim_dirty;
  logic miss_ready;
  logic head_append_hit;
  logic head_miss;
  logic [1:0] evict_way;

  logic [5:0] walk_index;
  logic [5:0] walk_index_next;
  logic walk_active_next;
  logic [1:0] walk_way;
  logic [3:0] walk_set;
  logic walk_line_busy;
  logic walk_line_dirty;
  logic walk_evict;
  logic walk_advance;
  logic walk_next_set;
  logic read_elem;
  logic [3:0] read_set;

  // tag compare
  for (genvar w = 0; w < WAYS; w++) begin : g_match
    assign match[w] = way_valid[w] & (way_tag[w] == head_tag);
  end

  assign hit = |match;
  assign hit_busy = |(match & way_busy);
  assign hit_way = {match[3] | match[2], match[3] | match[1]};
  assign victim_dirty = way_valid[victim_way] & way_dirty[victim_way];

  // head decision
  // victim, table and request-queue checks do not depend on the compare, so they
  // settle while the tags are compared
  assign head_go = head_valid & ~readout_slot & ~fill_bubble & ~replay_active & ~walk_active;
  assign miss_ready = victim_found & ~pending_full & request_room_two & ~(victim_dirty & writeback_held);
  assign head_issue = head_go & hit & ~hit_busy;
  assign head_append_hit = head_go & hit & hit_busy & ~pending_full;
  assign head_miss = head_go & ~hit & miss_ready;
  assign pop = head_issue | head_append_hit | head_miss;

  assign head_line = {hit_way, head_set};
  assign append = head_append_hit | head_miss;
  assign append_first = ~hit;
  assign append_line = {hit ? hit_way : victim_way, head_set};
  assign install = head_miss;
  assign install_way = victim_way;
  assign touch = pop;
  assign touch_way = hit ? hit_way : victim_way;

  // flush walk, one line per step in the order {set, way}
  assign walk_way = walk_index[1:0];
  assign walk_set = walk_index[5:2];
  assign walk_line_busy = way_busy[walk_way];
  assign walk_line_dirty = way_valid[walk_way] & way_dirty[walk_way];
  assign walk_evict = walk_active & ~walk_line_busy & walk_line_dirty & ~writeback_held & request_room_one;
  assign walk_advance = walk_active & ~walk_line_busy & (~walk_line_dirty | walk_evict);
  assign walk_active_next = flush_start | (walk_active & ~(walk_advance & walk_index == 6'd63));

  always_comb begin
    walk_index_next = walk_index;
    if (flush_start)
      walk_index_next = '0;
    else if (walk_advance)
      walk_index_next = walk_index + 6'd1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_index <= '0;
    end else begin
      walk_active <= walk_active_next;
      walk_index <= walk_index_next;
    end
  end

  // lookup copy of the next cycle
  // the set to read depends only on registers and on the port, so an element
  // arriving at an empty queue passes one multiplexer on its way to the read. Only
  // the choice to reload waits for the compare.
  assign walk_next_set = flush_start | (walk_advance & walk_way == 2'd3);

  always_comb begin
    read_elem = 1'b0;
    if (flush_start) begin
      read_set = '0;
    end else if (walk_active && walk_set != 4'd15) begin
      read_set = walk_set + 4'd1;
    end else if (walk_active && head_valid) begin
      read_set = head_set;
    end else begin
      read_set = store_set;
      read_elem = store_empty;
    end
  end

  always_comb begin
    if (walk_active_next)
      lookup_reload = walk_next_set;
    else
      lookup_reload = walk_active | ~head_valid | pop;
  end

  assign lookup_read_set = read_elem ? elem_set : read_set;

  assign invalidate = walk_advance;
  assign invalidate_line = {walk_way, walk_set};

  // requests, a dirty victim's writeback ahead of the read
  assign evict_way = walk_active ? walk_way : victim_way;
  assign push_writeback = (head_miss & victim_dirty) | walk_evict;
  assign push_read = head_miss;
  assign writeback_line = {way_tag[evict_way], lookup_set};
  assign read_line = {head_tag, head_set};
  assign request_index = {evict_way, lookup_set};

endmodule
