module amo_bank_tags
  import amo_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      test_enable,

  // lookup set, its tags copied from the arrays when the set changes
  input  logic                      lookup_reload,
  input  logic [3:0]                lookup_read_set,
  output logic [3:0]                lookup_set,
  output logic [WAYS-1:0][50:0]     way_tag,
  output logic [WAYS-1:0]           way_valid,
  output logic [WAYS-1:0]           way_dirty,
  output logic [WAYS-1:0]           way_busy,
  output logic [1:0]                victim_way,
  output logic                      victim_found,

  // updates in the lookup set
  input  logic                      install,
  input  logic [1:0]                install_way,
  input  logic [50:0]               install_tag,
  input  logic                      touch,
  input  logic [1:0]                touch_way,

  // updates by line index {way, set}
  input  logic                      mark_dirty,
  input  logic [5:0]                mark_dirty_line,
  input  logic                      invalidate,
  input  logic [5:0]                invalidate_line,
  input  logic                      line_done,
  input  logic [5:0]                done_line,

  // fill and replay
  input  logic [5:0]                fill_line,
  output logic                      fill_line_waiting,
  input  logic                      fill_accept,
  input  logic                      fill_written,
  output logic [LINES-1:0]          ready_lines,
  input  logic                      replay_load,
  input  logic [5:0]                replay_load_line
);

  logic [50:0] tag [LINES];
  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] line_dirty;
  logic [LINES-1:0] line_busy;
  logic [LINES-1:0] line_waiting;
  logic [LINES-1:0] line_ready;
  logic [2:0] plru [SETS];
  logic [LINES-1:0] tag_clock;
  logic [5:0] install_line;
  logic [LINES-1:0] install_hot;
  logic [LINES-1:0] dirty_hot;
  logic [LINES-1:0] invalidate_hot;
  logic [LINES-1:0] done_hot;
  logic [LINES-1:0] accept_hot;
  logic [LINES-1:0] written_hot;
  logic [LINES-1:0] load_hot;

  logic [3:0] next_set;
  logic [WAYS-1:0] install_way_hot;
  logic [WAYS-1:0] copy_clock;

  // decoders compare rather than shift, because synthesis merges shifters that are
  // never active together and would put the S0 decision in front of all of them
  function automatic logic [LINES-1:0] one_hot(input logic strobe, input logic [5:0] line);
    logic [LINES-1:0] result;
    for (int l = 0; l < LINES; l++)
      result[l] = strobe && line == 6'(l);
    return result;
  endfunction

  // tag copy of the lookup set
  // the tags of the next cycle's set are read in this cycle, and a tag installed
  // in this cycle into that set is written into the copy as well
  assign next_set = lookup_reload ? lookup_read_set : lookup_set;

  always_ff @(posedge clock) begin
    lookup_set <= next_set;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign install_way_hot[w] = install && install_way == 2'(w) && next_set == lookup_set;

    amo_clock_gate u_copy_gate (
      .clock(clock),
      .enable(lookup_reload | install_way_hot[w]),
      .test_enable(test_enable),
      .gated_clock(copy_clock[w])
    );

    logic [50:0] copy;

    always_ff @(posedge copy_clock[w]) begin
      if (install_way_hot[w])
        copy <= install_tag;
      else
        copy <= tag[{2'(w), lookup_read_set}];
    end

    assign way_tag[w] = copy;

    // line state is read directly, since its few bits need no copy
    assign way_valid[w] = line_valid[{2'(w), lookup_set}];
    assign way_dirty[w] = line_dirty[{2'(w), lookup_set}];
    assign way_busy[w] = line_busy[{2'(w), lookup_set}];
  end

  // victim among ways that are not busy, an invalid way first, else pseudo-LRU
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] way_empty;
  logic [2:0] set_plru;
  logic upper_half;
  logic lower_free;
  logic upper_free;

  assign way_free = ~way_busy;
  assign way_empty = ~way_valid & way_free;
  assign set_plru = plru[lookup_set];
  assign lower_free = way_free[0] | way_free[1];
  assign upper_free = way_free[2] | way_free[3];
  assign victim_found = lower_free | upper_free;

  always_comb begin
    upper_half = set_plru[0] ? upper_free : ~lower_free;
    if (way_empty[0])
      victim_way = 2'd0;
    else if (way_empty[1])
      victim_way = 2'd1;
    else if (way_empty[2])
      victim_way = 2'd2;
    else if (way_empty[3])
      victim_way = 2'd3;
    else if (upper_half)
      victim_way = {1'b1, set_plru[2] ? way_free[3] : ~way_free[2]};
    else
      victim_way = {1'b0, set_plru[1] ? way_free[1] : ~way_free[0]};
  end

  // tree bits point away from the way last used
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int s = 0; s < SETS; s++)
        plru[s] <= '0;
    end else if (touch) begin
      plru[lookup_set][0] <= ~touch_way[1];
      if (touch_way[1])
        plru[lookup_set][2] <= ~touch_way[0];
      else
        plru[lookup_set][1] <= ~touch_way[0];
    end
  end

  // tag entries
  assign install_line = {install_way, lookup_set};
  assign install_hot = one_hot(install, install_line);

  for (genvar l = 0; l < LINES; l++) begin : g_tag
    amo_clock_gate u_gate (
      .clock(clock),
      .enable(install_hot[l]),
      .test_enable(test_enable),
      .gated_clock(tag_clock[l])
    );

    logic [50:0] value;

    always_ff @(posedge tag_clock[l]) begin
      value <= install_tag;
    end

    assign tag[l] = value;
  end

  // line state
  assign dirty_hot = one_hot(mark_dirty, mark_dirty_line);
  assign invalidate_hot = one_hot(invalidate, invalidate_line);
  assign done_hot = one_hot(line_done, done_line);
  assign accept_hot = one_hot(fill_accept, fill_line);
  assign written_hot = one_hot(fill_written, fill_line);
  assign load_hot = one_hot(replay_load, replay_load_line);

  always_ff @(posedge clock) begin
    if (reset) begin
      line_valid <= '0;
      line_dirty <= '0;
      line_busy <= '0;
      line_waiting <= '0;
      line_ready <= '0;
    end else begin
      line_valid <= (line_valid | install_hot) & ~invalidate_hot;
      line_dirty <= (line_dirty | dirty_hot) & ~install_hot & ~invalidate_hot;
      line_busy <= (line_busy | install_hot) & ~done_hot;
      line_waiting <= (line_waiting | install_hot) & ~accept_hot;
      line_ready <= (line_ready | written_hot) & ~load_hot;
    end
  end

  assign fill_line_waiting = line_waiting[fill_line];
  assign ready_lines = line_ready;

endmodule
