import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from miter import Group, Mutant, main

LINES = 64
WAYS = 4


def arrays():
    lines = [
        f"  wire [{LINES - 1}:0][5:0] entry_line;",
        f"  wire [{LINES - 1}:0][5:0] entry_next;",
        f"  wire [{LINES - 1}:0][5:0] list_first;",
        f"  wire [{LINES - 1}:0][5:0] list_last;",
        f"  wire [{LINES - 1}:0][50:0] line_tag;",
        f"  wire [{WAYS - 1}:0][50:0] way_copy;",
    ]
    for e in range(LINES):
        lines.append(f"  assign entry_line[{e}] = gold_u_pending_g_entry_{e}__fields[14:9];")
        lines.append(f"  assign entry_next[{e}] = gold_u_pending_g_entry_{e}__link;")
    for l in range(LINES):
        lines.append(f"  assign list_first[{l}] = gold_u_pending_g_list_{l}__first;")
        lines.append(f"  assign list_last[{l}] = gold_u_pending_g_list_{l}__last;")
        lines.append(f"  assign line_tag[{l}] = gold_u_tags_g_tag_{l}__value;")
    for w in range(WAYS):
        lines.append(f"  assign way_copy[{w}] = gold_u_tags_g_way_{w}__copy;")
    return "\n".join(lines) + "\n"


# the select reads the valid bit of the odd way beside an even victim. The two
# copies differ only for a dirty victim that is invalid, or for a valid dirty
# victim whose neighbour is invalid and busy, since a neighbour that is invalid
# and not busy would have been the victim. So every dirty line and every busy
# line must be valid. A hit marks a valid line, and a replay marks the line of
# its pending entry, which is busy until its list is empty. The pending lists are
# followed with ghost state: which entries are on the free list or on a line's
# list, each entry's distance to the end of its list, and each line's length.
# Members that the ghost cannot place are dropped from it rather than proved
# absent, so that no invariant has to compare every pair of entries. The
# writeback, the request queue and the pipeline are left as ports that both
# copies share, since no invariant needs them.
CHECKS = """
  // functional mode and one fill per fill credit, as the interface requires
  always @* assume (!scan_mode);

  reg credit = 1'b1;

  always @(posedge core_clk)
    credit <= !gold_reset_n_q || (credit && !fill_valid) || gold_u_fill_fill_credit;

  always @* if (gold_reset_n_q && fill_valid) assume (credit);

""" + arrays() + """
  wire [63:0] valid = gold_u_tags_line_valid;
  wire [63:0] dirty = gold_u_tags_line_dirty;
  wire [63:0] busy = gold_u_tags_line_busy;
  wire [63:0] waiting = gold_u_tags_line_waiting;
  wire [63:0] ready = gold_u_tags_line_ready;
  wire [3:0] lookup_set = gold_u_tags_lookup_set;
  wire [5:0] fill_line = gold_u_fill_line;
  wire filling = gold_u_fill_active;

  wire loading = gold_u_pending_state == 2'd1;
  wire running = gold_u_pending_state == 2'd2;
  wire replaying = running && !(u_writeback_readout_slot || gold_u_fill_land || gold_u_fill_land_delayed);
  wire [5:0] pointer = gold_u_pending_pointer;
  wire linking = gold_u_pending_link_valid;
  wire starting = linking && gold_u_pending_link_first;
  wire [5:0] link_entry = gold_u_pending_link_entry;
  wire [5:0] link_line = gold_u_pending_link_line;
  wire [6:0] free_count = gold_u_pending_free_count;
  wire [5:0] free_head = gold_u_pending_free_head;

  function automatic [63:0] decode(input [5:0] index);
    decode = 64'd1 << index;
  endfunction

  // field of the entry or line that hot selects
  function automatic [6:0] pick(input [63:0] hot, input [6:0][63:0] planes);
    pick = {|(hot & planes[6]), |(hot & planes[5]), |(hot & planes[4]), |(hot & planes[3]),
            |(hot & planes[2]), |(hot & planes[1]), |(hot & planes[0])};
  endfunction

  // pending table ghost state
  reg [63:0] free_member;
  reg [63:0] list_member;
  reg [63:0][6:0] rank;
  reg [63:0][6:0] length;
  reg [5:0] replay_line;

  // a replay drops the free members at or above the free count, and the members
  // of its line at or above the replayed entry's rank. No reachable state has
  // any there, but an induction start may hold duplicate ranks, and dropping
  // them spares an invariant over every pair of entries.
  always @(posedge core_clk) begin
    for (int e = 0; e < 64; e++) begin
      if (!gold_reset_n_q) begin
        free_member[e] <= 1'b1;
        list_member[e] <= 1'b0;
        rank[e] <= 7'(63 - e);
      end else if (linking && link_entry == 6'(e)) begin
        free_member[e] <= 1'b0;
        list_member[e] <= 1'b1;
        rank[e] <= 7'd0;
      end else if (replaying && pointer == 6'(e)) begin
        free_member[e] <= 1'b1;
        list_member[e] <= 1'b0;
        rank[e] <= free_count;
      end else begin
        if (replaying && free_member[e] && rank[e] >= free_count)
          free_member[e] <= 1'b0;
        if (linking && list_member[e] && entry_line[e] == link_line)
          rank[e] <= rank[e] + 7'd1;
        if (replaying && list_member[e] && entry_line[e] == replay_line && rank[e] >= rank[pointer])
          list_member[e] <= 1'b0;
      end
    end
    for (int l = 0; l < 64; l++) begin
      if (!gold_reset_n_q)
        length[l] <= 7'd0;
      else if (linking && link_line == 6'(l))
        length[l] <= length[l] + 7'd1;
      else if (replaying && replay_line == 6'(l))
        length[l] <= length[l] - 7'd1;
    end
    if (loading)
      replay_line <= gold_u_pending_candidate_line;
  end

  wire [63:0][13:0] counted;
  wire [6:0][63:0] line_planes;
  wire [6:0][63:0] rank_planes;
  wire [6:0][63:0] length_planes;
  wire [6:0][63:0] last_planes;

  for (genvar i = 0; i < 64; i++) begin : g_plane
    if (i == 0)
      assign counted[i] = 14'(length[i]);
    else
      assign counted[i] = counted[i - 1] + 14'(length[i]);
    for (genvar b = 0; b < 7; b++) begin : g_bit
      assign line_planes[b][i] = b < 6 && entry_line[i][b % 6];
      assign rank_planes[b][i] = rank[i][b];
      assign length_planes[b][i] = length[i][b];
      assign last_planes[b][i] = b < 6 && list_last[i][b % 6];
    end
  end

  wire [63:0] at_pointer = decode(pointer);
  wire [63:0] at_free_head = decode(free_head);
  wire [63:0] at_link_entry = decode(link_entry);
  wire [63:0] for_replay = decode(replay_line);
  wire [63:0] for_link = decode(link_line);
  wire [63:0] for_fill = decode(fill_line);
"""

LOOKUP = """
  // the lookup set is the queue head's, or the walk's while it runs
  always @* if (checking) begin
    if (gold_u_queue_head_valid && !gold_u_issue_walk_active)
      assert (lookup_set == gold_u_queue_head[76:73]);
    if (gold_u_issue_walk_active)
      assert (lookup_set == gold_u_issue_walk_index[5:2]);
  end
"""

TAGS = """
  // the copies of the lookup set, and one tag per line of a set
  for (genvar s = 0; s < 16; s++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_way
      always @* if (checking && lookup_set == 4'(s) && valid[w * 16 + s])
        assert (way_copy[w] == line_tag[w * 16 + s]);
      for (genvar v = w + 1; v < 4; v++) begin : g_other
        always @* if (checking && valid[v * 16 + s] && valid[w * 16 + s])
          assert (line_tag[v * 16 + s] != line_tag[w * 16 + s]);
      end
    end
  end
"""

FILL = """
  // fill credit
  always @* if (checking) begin
    if (credit)
      assert (!gold_u_fill_land && !filling && !gold_u_fill_fill_credit);
    else
      assert (2'(gold_u_fill_land) + 2'(filling) + 2'(gold_u_fill_fill_credit) == 2'd1);
    if (filling)
      assert (!(|(for_fill & (~busy | waiting | ready))));
  end
"""

LINE_STATE = """
  // busy, waiting and ready lines
  always @* if (checking) begin
    assert (&(~busy | valid));
    assert (&(~waiting | busy));
    assert (&(~ready | busy & ~waiting));
  end
"""

DIRTY = """
  // dirty lines
  always @* if (checking) assert (&(~dirty | valid));
"""

CANDIDATE = """
  // replay candidate
  always @* if (checking) begin
    assert (gold_u_pending_state != 2'd3);
    if (gold_u_pending_candidate_valid)
      assert (|(decode(gold_u_pending_candidate_line) & ready));
    if (loading)
      assert (gold_u_pending_candidate_valid);
  end
"""

RUN = """
  // replay run, from the list's first entry to its tail
  always @* if (checking && running) begin
    assert (busy[replay_line] && !waiting[replay_line] && !ready[replay_line]);
    assert (!(filling && fill_line == replay_line));
    assert (|(at_pointer & list_member) && entry_line[pointer] == replay_line);
    assert (pick(for_replay, length_planes) != 7'd0);
    assert (pick(at_pointer, rank_planes) == pick(for_replay, length_planes) - 7'd1);
    assert (7'(gold_u_pending_run_tail) == pick(for_replay, last_planes));
  end
"""

LINK = """
  // link
  always @* if (checking && linking) begin
    assert (!running);
    assert (gold_u_pending_link_fields[14:9] == link_line);
  end
"""

LINK_LINE = """
  // the line of a link is busy, and waiting if its list starts
  always @* if (checking) begin
    if (linking)
      assert (busy[link_line]);
    if (starting)
      assert (waiting[link_line]);
  end
"""

FREE = """
  // free list, the head at rank free_count - 1
  for (genvar e = 0; e < 64; e++) begin : g_free
    wire [63:0] after = decode(entry_next[e]);

    always @* if (checking && free_member[e]) begin
      assert (!list_member[e]);
      if (rank[e] != 7'd0 && rank[e] < free_count)
        assert (|(after & free_member) && pick(after, rank_planes) == rank[e] - 7'd1);
    end
  end

  always @* if (checking) begin
    if (free_count != 7'd0)
      assert (|(at_free_head & free_member) && pick(at_free_head, rank_planes) == free_count - 7'd1);
    if (linking)
      assert (|(at_link_entry & free_member) && pick(at_link_entry, rank_planes) == free_count);
  end
"""

COUNT = """
  // every entry is free, on a list or being linked
  always @* if (checking) assert (counted[63] + 14'(free_count) + 14'(linking) == 14'd64);
"""

LISTS = """
  // members of a line's list, the tail at rank 0
  for (genvar e = 0; e < 64; e++) begin : g_member
    wire [63:0] after = decode(entry_next[e]);
    wire [63:0] own = decode(entry_line[e]);

    always @* if (checking && list_member[e]) begin
      assert (rank[e] < pick(own, length_planes));
      if (rank[e] != 7'd0)
        assert (|(after & list_member) && pick(after, line_planes) == 7'(entry_line[e]) && pick(after, rank_planes) == rank[e] - 7'd1);
      else
        assert (pick(own, last_planes) == 7'(e));
    end
  end

  // ends of the list of each busy line
  for (genvar l = 0; l < 64; l++) begin : g_list
    wire [63:0] at_first = decode(list_first[l]);
    wire [63:0] at_last = decode(list_last[l]);

    always @* if (checking) begin
      if (!busy[l])
        assert (length[l] == 7'd0);
      if (busy[l] && !(starting && link_line == 6'(l)) && !(running && replay_line == 6'(l))) begin
        assert (|(at_first & list_member) && pick(at_first, line_planes) == 7'(l) && pick(at_first, rank_planes) == length[l] - 7'd1);
        assert (|(at_last & list_member) && pick(at_last, line_planes) == 7'(l) && pick(at_last, rank_planes) == 7'd0);
      end
    end
  end

  always @* if (checking && starting) assert (pick(for_link, length_planes) == 7'd0);
"""

# each group is an sby task that assumes only the groups it names. The groups
# that compare tags run on z3, since yices' induction stalls on them.
main(Mutant(
    name="top_102",
    design="amo_bank",
    path="rtl/amo_bank_issue.sv",
    old="assign victim_dirty = way_valid[victim_way] & way_dirty[victim_way];",
    new="assign victim_dirty = way_valid[{victim_way[1], 1'b1}] & way_dirty[victim_way];",
    bad=("rtl/amo_bank_issue.sv",
         "assign victim_dirty = way_valid[victim_way] & way_dirty[victim_way];",
         "assign victim_dirty = way_valid[victim_way] & way_dirty[{victim_way[1], 1'b1}];"),
    depth=1,
    checks=CHECKS,
    reset_held="phase == 3'd0 || gold_reset_n_q == 1'b0",
    abstract=["fakeregfile_128x64", "fakeregfile_64x64", "amo_bank_writeback", "amo_bank_memreq", "amo_bank_pipe"],
    groups=[
        Group("lookup", LOOKUP, needs=[]),
        Group("tags", TAGS, engine="smtbmc z3", needs=[]),
        Group("candidate", CANDIDATE, needs=[]),
        Group("link", LINK, needs=["candidate"]),
        Group("count", COUNT, needs=["link", "run"]),
        Group("free", FREE, needs=["link", "link_line", "lists", "run"]),
        Group("lists", LISTS, needs=["lookup", "candidate", "link", "link_line", "count", "free", "run"]),
        Group("run", RUN, needs=["candidate", "line_state", "fill", "link", "link_line", "free", "lists"]),
        Group("line_state", LINE_STATE, needs=["lookup", "candidate", "fill", "run"]),
        Group("fill", FILL, needs=["line_state", "run"]),
        Group("link_line", LINK_LINE, engine="smtbmc z3", needs=["lookup", "tags", "line_state", "run", "link"]),
        Group("dirty", DIRTY, engine="smtbmc z3", needs=["lookup", "tags", "line_state", "run"]),
    ],
    needs=["line_state", "dirty"],
))
