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

  logic reset_n_q;
  logic reset;

  logic head_valid;
  logic [50:0] head_tag;
  logic [3:0] head_set;
  logic [2:0] head_word;
  logic [63:0] head_operand;
  logic [1:0] head_opcode;
  logic [3:0] head_slot;
  logic store_empty;
  logic [3:0] store_set;
  logic pop;

  logic lookup_reload;
  logic [3:0] lookup_read_set;
  logic [3:0] lookup_set;
  logic [WAYS-1:0][50:0] way_tag;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_dirty;
  logic [WAYS-1:0] way_busy;
  logic [1:0] victim_way;
  logic victim_found;

  logic head_go;
  logic head_issue;
  logic [5:0] head_line;
  logic append;
  logic append_first;
  logic [5:0] append_line;
  logic install;
  logic [1:0] install_way;
  logic touch;
  logic [1:0] touch_way;
  logic push_writeback;
  logic push_read;
  logic [54:0] writeback_line;
  logic [54:0] read_line;
  logic [5:0] request_index;
  logic invalidate;
  logic [5:0] invalidate_line;
  logic walk_active;
  logic flush_start;

  logic [5:0] free_entry;
  logic pending_full;
  logic pending_empty;
  logic [LINES-1:0] ready_lines;
  logic replay_active;
  logic replay_issue;
  logic [5:0] replay_entry;
  logic [5:0] replay_line;
  logic [2:0] replay_word;
  logic [1:0] replay_opcode;
  logic [3:0] replay_slot;
  logic replay_last;
  logic replay_load;
  logic [5:0] replay_load_line;

  logic issue;
  logic [5:0] issue_line;
  logic [2:0] issue_word;
  logic [1:0] issue_opcode;
  logic [3:0] issue_slot;
  logic write_valid;
  logic [5:0] write_line;
  logic [2:0] write_word;
  logic [63:0] write_data;
  logic in_flight;

  logic request_room_one;
  logic request_room_two;
  logic request_pending;
  logic readout_slot;
  logic [6:0] readout_address;
  logic writeback_held;
  logic writeback_full;

  logic [5:0] fill_line;
  logic fill_line_waiting;
  logic fill_bubble;
  logic fill_write;
  logic [6:0] fill_address;
  logic [3:0][63:0] fill_words;
  logic fill_accept;
  logic fill_written;
  logic fill_active;

  logic [3:0] data_read_enable;
  logic [3:0][6:0] data_read_address;
  logic [3:0][63:0] data_read_data;
  logic [3:0] data_write_enable;
  logic [3:0][6:0] data_write_address;
  logic [3:0][63:0] data_write_data;
  logic [63:0] operand_read_data;

  // reset, registered once before fan-out
  always_ff @(posedge core_clk) begin
    reset_n_q <= ctrl_rst_n;
  end

  assign reset = ~reset_n_q;

  always_ff @(posedge core_clk) begin
    if (reset)
      flush_start <= 1'b0;
    else
      flush_start <= ctrl_flush;
  end

  // input queue
  amo_bank_queue u_queue (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_mode),
    .elem_valid(elem_valid),
    .elem_tag(elem_tag),
    .elem_set(elem_set),
    .elem_word(elem_word),
    .elem_operand(elem_operand),
    .elem_opcode(elem_opcode),
    .elem_slot(elem_slot),
    .pop(pop),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_set(head_set),
    .head_word(head_word),
    .head_operand(head_operand),
    .head_opcode(head_opcode),
    .head_slot(head_slot),
    .store_empty(store_empty),
    .store_set(store_set),
    .credit_return(credit_return)
  );

  // tags and line state
  amo_bank_tags u_tags (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_mode),
    .lookup_reload(lookup_reload),
    .lookup_read_set(lookup_read_set),
    .lookup_set(lookup_set),
    .way_tag(way_tag),
    .way_valid(way_valid),
    .way_dirty(way_dirty),
    .way_busy(way_busy),
    .victim_way(victim_way),
    .victim_found(victim_found),
    .install(install),
    .install_way(install_way),
    .install_tag(head_tag),
    .touch(touch),
    .touch_way(touch_way),
    .mark_dirty(issue),
    .mark_dirty_line(issue_line),
    .invalidate(invalidate),
    .invalidate_line(invalidate_line),
    .line_done(replay_last),
    .done_line(replay_line),
    .fill_line(fill_line),
    .fill_line_waiting(fill_line_waiting),
    .fill_accept(fill_accept),
    .fill_written(fill_written),
    .ready_lines(ready_lines),
    .replay_load(replay_load),
    .replay_load_line(replay_load_line)
  );

  // S0 decision and flush walk
  amo_bank_issue u_issue (
    .clock(core_clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_set(head_set),
    .elem_set(elem_set),
    .store_empty(store_empty),
    .store_set(store_set),
    .pop(pop),
    .lookup_set(lookup_set),
    .way_tag(way_tag),
    .way_valid(way_valid),
    .way_dirty(way_dirty),
    .way_busy(way_busy),
    .victim_way(victim_way),
    .victim_found(victim_found),
    .lookup_reload(lookup_reload),
    .lookup_read_set(lookup_read_set),
    .pending_full(pending_full),
    .request_room_one(request_room_one),
    .request_room_two(request_room_two),
    .writeback_held(writeback_held),
    .readout_slot(readout_slot),
    .fill_bubble(fill_bubble),
    .replay_active(replay_active),
    .flush_start(flush_start),
    .walk_active(walk_active),
    .head_go(head_go),
    .head_issue(head_issue),
    .head_line(head_line),
    .append(append),
    .append_first(append_first),
    .append_line(append_line),
    .install(install),
    .install_way(install_way),
    .touch(touch),
    .touch_way(touch_way),
    .push_writeback(push_writeback),
    .push_read(push_read),
    .writeback_line(writeback_line),
    .read_line(read_line),
    .request_index(request_index),
    .invalidate(invalidate),
    .invalidate_line(invalidate_line)
  );

  // pending table and replay
  amo_bank_pending u_pending (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_mode),
    .append(append),
    .append_first(append_first),
    .append_line(append_line),
    .append_word(head_word),
    .append_opcode(head_opcode),
    .append_slot(head_slot),
    .free_entry(free_entry),
    .full(pending_full),
    .empty(pending_empty),
    .ready_lines(ready_lines),
    .replay_hold(readout_slot | fill_bubble),
    .replay_active(replay_active),
    .replay_issue(replay_issue),
    .replay_entry(replay_entry),
    .replay_line(replay_line),
    .replay_word(replay_word),
    .replay_opcode(replay_opcode),
    .replay_slot(replay_slot),
    .replay_last(replay_last),
    .replay_load(replay_load),
    .replay_load_line(replay_load_line)
  );

  // S0 issue, a replay or the queue head
  assign issue = head_issue | replay_issue;
  assign issue_line = replay_issue ? replay_line : head_line;
  assign issue_word = replay_issue ? replay_word : head_word;
  assign issue_opcode = replay_issue ? replay_opcode : head_opcode;
  assign issue_slot = replay_issue ? replay_slot : head_slot;

  amo_bank_pipe u_pipe (
    .clock(core_clk),
    .reset(reset),
    .issue(issue),
    .issue_replay(replay_issue),
    .issue_line(issue_line),
    .issue_word(issue_word),
    .issue_opcode(issue_opcode),
    .issue_slot(issue_slot),
    .issue_operand(head_operand),
    .read_data(data_read_data),
    .replay_operand(operand_read_data),
    .write_valid(write_valid),
    .write_line(write_line),
    .write_word(write_word),
    .write_data(write_data),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .in_flight(in_flight)
  );

  // miss path
  amo_bank_memreq u_memreq (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_mode),
    .push_writeback(push_writeback),
    .push_read(push_read),
    .writeback_line(writeback_line),
    .read_line(read_line),
    .index(request_index),
    .room_one(request_room_one),
    .room_two(request_room_two),
    .writeback_full(writeback_full),
    .memreq_valid(memreq_valid),
    .memreq_ready(memreq_ready),
    .memreq_write(memreq_write),
    .memreq_line(memreq_line),
    .memreq_index(memreq_index),
    .pending(request_pending)
  );

  amo_bank_writeback u_writeback (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_mode),
    .start(push_writeback),
    .start_line(request_index),
    .readout_slot(readout_slot),
    .readout_address(readout_address),
    .read_data(data_read_data),
    .wb_pull(wb_pull),
    .wb_data(wb_data),
    .held(writeback_held),
    .full(writeback_full)
  );

  amo_bank_fill u_fill (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_mode),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_data(fill_data),
    .line(fill_line),
    .line_waiting(fill_line_waiting),
    .bubble(fill_bubble),
    .slot_free(~write_valid),
    .write(fill_write),
    .write_address(fill_address),
    .write_data(fill_words),
    .accept(fill_accept),
    .written(fill_written),
    .active(fill_active),
    .fill_credit(fill_credit),
    .fill_discard(ctrl_fill_discard)
  );

  // data macros, macro k holds words 2k and 2k+1 at {way, set, word[0]}
  for (genvar k = 0; k < 4; k++) begin : g_data
    always_comb begin
      if (readout_slot) begin
        data_read_enable[k] = 1'b1;
        data_read_address[k] = readout_address;
      end else if (replay_issue) begin
        data_read_enable[k] = replay_word[2:1] == 2'(k);
        data_read_address[k] = {replay_line, replay_word[0]};
      end else begin
        data_read_enable[k] = head_go && head_word[2:1] == 2'(k);
        data_read_address[k] = {head_line, head_word[0]};
      end
    end

    always_comb begin
      if (fill_write) begin
        data_write_enable[k] = 1'b1;
        data_write_address[k] = fill_address;
        data_write_data[k] = fill_words[k];
      end else begin
        data_write_enable[k] = write_valid && write_word[2:1] == 2'(k);
        data_write_address[k] = {write_line, write_word[0]};
        data_write_data[k] = write_data;
      end
    end

    amo_sram_128x64 u_data (
      .clock(core_clk),
      .read_enable(data_read_enable[k]),
      .read_address(data_read_address[k]),
      .read_data(data_read_data[k]),
      .write_enable(data_write_enable[k]),
      .write_address(data_write_address[k]),
      .write_data(data_write_data[k])
    );
  end

  // operand macro
  // the head's operand is written into the free entry whenever the head may act,
  // before the hit decision is known. An entry that stays free just holds a stale word.
  amo_sram_64x64 u_operand (
    .clock(core_clk),
    .read_enable(replay_issue),
    .read_address(replay_entry),
    .read_data(operand_read_data),
    .write_enable(head_go & ~pending_full),
    .write_address(free_entry),
    .write_data(head_operand)
  );

  // events and status
  always_ff @(posedge core_clk) begin
    if (reset) begin
      ctrl_hit <= 1'b0;
      ctrl_busy <= 1'b0;
    end else begin
      ctrl_hit <= head_issue;
      ctrl_busy <= head_valid | in_flight | ~pending_empty | request_pending | writeback_held
                 | flush_start | walk_active | fill_bubble | fill_active;
    end
  end

  assign scan_out = '0;

endmodule
