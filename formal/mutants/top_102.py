import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from miter import Group, Mutant
from split import Family, main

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
# list, each entry's distance to the end of its list, each line's length, and
# a tree of sums over the lengths. Members that the ghost cannot place are
# dropped from it rather than proved absent, so that no invariant has to
# compare every pair of entries. The writeback, the request queue and the
# pipeline are left as ports that both copies share, since no invariant needs
# them.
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
  wire [5:0] run_tail = gold_u_pending_run_tail;
  wire linking = gold_u_pending_link_valid;
  wire starting = linking && gold_u_pending_link_first;
  wire [5:0] link_entry = gold_u_pending_link_entry;
  wire [5:0] link_line = gold_u_pending_link_line;
  wire [6:0] free_count = gold_u_pending_free_count;
  wire [5:0] free_head = gold_u_pending_free_head;
  wire [5:0] link_tail = gold_u_pending_link_tail;
  wire [5:0] current_next = gold_u_pending_current_next;

  function automatic [63:0] decode(input [5:0] index);
    decode = 64'd1 << index;
  endfunction

  // field of the entry or line that hot selects
  function automatic [6:0] pick(input [63:0] hot, input [6:0][63:0] planes);
    pick = {|(hot & planes[6]), |(hot & planes[5]), |(hot & planes[4]), |(hot & planes[3]),
            |(hot & planes[2]), |(hot & planes[1]), |(hot & planes[0])};
  endfunction

  // node n of the tree of sums holds lines n * 2^k - 64 to (n + 1) * 2^k - 65
  function automatic above(input int n, input [5:0] line);
    above = 0;
    for (int k = 1; k <= 6; k++)
      if ((7'd64 + 7'(line)) >> k == 7'(n))
        above = 1;
  endfunction

  // pending table ghost state
  reg [63:0] free_member;
  reg [63:0] list_member;
  reg [63:0][6:0] rank;
  reg [63:0][6:0] length;
  reg [63:1][6:0] tree;
  reg [5:0] replay_line;

  wire [6:0] pointer_rank;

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
        if (replaying && list_member[e] && entry_line[e] == replay_line && rank[e] >= pointer_rank)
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
    for (int n = 1; n < 64; n++) begin
      if (!gold_reset_n_q)
        tree[n] <= 7'd0;
      else if (linking && above(n, link_line))
        tree[n] <= tree[n] + 7'd1;
      else if (replaying && above(n, replay_line))
        tree[n] <= tree[n] - 7'd1;
    end
    if (loading)
      replay_line <= gold_u_pending_candidate_line;
  end

  wire [6:0][63:0] line_planes;
  wire [6:0][63:0] rank_planes;
  wire [6:0][63:0] length_planes;
  wire [6:0][63:0] last_planes;

  for (genvar i = 0; i < 64; i++) begin : g_plane
    for (genvar b = 0; b < 7; b++) begin : g_bit
      assign line_planes[b][i] = b < 6 && entry_line[i][b % 6];
      assign rank_planes[b][i] = rank[i][b];
      assign length_planes[b][i] = length[i][b];
      assign last_planes[b][i] = b < 6 && list_last[i][b % 6];
    end
  end

  wire [63:0] at_pointer = decode(pointer);
  wire [63:0] at_run_tail = decode(run_tail);
  wire [63:0] at_free_head = decode(free_head);
  wire [63:0] at_link_entry = decode(link_entry);
  wire [63:0] at_link_tail = decode(link_tail);
  wire [63:0] at_current_next = decode(current_next);
  wire [63:0] for_replay = decode(replay_line);
  wire [63:0] for_link = decode(link_line);
  wire [63:0] for_fill = decode(fill_line);

  assign pointer_rank = pick(at_pointer, rank_planes);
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

# the run ends where the pointer reaches the rank 0 member, so the tail is
# asserted to be that member as well as the line's last entry, and a pointer
# at rank 0 to be the tail
RUN = [
    "assert (busy[replay_line] && !waiting[replay_line] && !ready[replay_line]);",
    "assert (!(filling && fill_line == replay_line));",
    "assert (|(at_pointer & list_member) && entry_line[pointer] == replay_line);",
    "assert (pick(for_replay, length_planes) != 7'd0);",
    "assert (pointer_rank == pick(for_replay, length_planes) - 7'd1);",
    "assert (7'(run_tail) == pick(for_replay, last_planes));",
    "assert (|(at_run_tail & list_member) && pick(at_run_tail, line_planes) == 7'(replay_line) && pick(at_run_tail, rank_planes) == 7'd0);",
    "assert (pointer_rank != 7'd0 || pointer == run_tail);",
]


def run_step(index):
    return f"""
  // replay run, from the list's first entry to its tail
  always @* if (checking && running) {RUN[index]}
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

FREE_ENDS = """
  // free list head at rank free_count - 1, the entry being linked above it
  always @* if (checking) begin
    if (free_count != 7'd0)
      assert (|(at_free_head & free_member) && pick(at_free_head, rank_planes) == free_count - 7'd1);
    if (linking)
      assert (|(at_link_entry & free_member) && pick(at_link_entry, rank_planes) == free_count);
  end
"""

START = """
  // a new list starts empty
  always @* if (checking && starting) assert (pick(for_link, length_planes) == 7'd0);
"""

APART = """
  // no entry is both free and on a list
  always @* if (checking) assert (&(~free_member | ~list_member));
"""

# the tail that a link writes, stated for the design's own select so that the
# entry groups need not match it against the list ends line by line
TAIL = """
  // tail of the list a link extends
  always @* if (checking && linking && !starting) begin
    assert (|(at_link_tail & list_member) && pick(at_link_tail, line_planes) == 7'(link_line));
    assert (pick(at_link_tail, rank_planes) == 7'd0 && 7'(link_tail) == pick(for_link, last_planes));
  end
"""

# the entry that the pointer moves to, stated for the design's own select
SUCCESSOR = """
  // the entry after the pointer
  always @* if (checking && running && pointer_rank != 7'd0) begin
    assert (|(at_current_next & list_member) && pick(at_current_next, line_planes) == 7'(replay_line));
    assert (pick(at_current_next, rank_planes) == pointer_rank - 7'd1);
    if (pointer_rank == 7'd1)
      assert (current_next == run_tail);
  end
"""

ROOM = """
  // a link leaves its line's length in range
  always @* if (checking && linking) assert (pick(for_link, length_planes) < 7'd64);
"""


# the lengths are summed in a tree, so that an induction step changes one path
# of six nodes and bounds a length through six additions. A single sum over
# every line stalled the solver.
def tree_text():
    lines = ["", "  // sums of the lengths, the root with the free count"]
    for n in range(1, 64):
        left, right = 2 * n, 2 * n + 1
        child = [f"length[{k - 64}]" if k >= 64 else f"tree[{k}]" for k in (left, right)]
        lines.append(f"  always @* if (checking) assert ({{1'b0, tree[{n}]}} == {{1'b0, {child[0]}}} + {{1'b0, {child[1]}}});")
    lines.append("  always @* if (checking) assert (8'(tree[1]) + 8'(free_count) + 8'(linking) == 8'd64);")
    return "\n".join(lines) + "\n"


TREE = tree_text()


def free_entry(e):
    return f"""
  // free entry {e}
  wire [63:0] after_free_{e} = decode(entry_next[{e}]);

  always @* if (checking && free_member[{e}] && rank[{e}] != 7'd0 && rank[{e}] < free_count)
    assert (|(after_free_{e} & free_member) && pick(after_free_{e}, rank_planes) == rank[{e}] - 7'd1);
"""


def member(e):
    return f"""
  // list member {e}, the tail at rank 0
  wire [63:0] after_member_{e} = decode(entry_next[{e}]);
  wire [63:0] own_{e} = decode(entry_line[{e}]);

  always @* if (checking && list_member[{e}]) begin
    assert (rank[{e}] < pick(own_{e}, length_planes));
    if (rank[{e}] != 7'd0)
      assert (|(after_member_{e} & list_member) && pick(after_member_{e}, line_planes) == 7'(entry_line[{e}])
              && pick(after_member_{e}, rank_planes) == rank[{e}] - 7'd1);
    else
      assert (pick(own_{e}, last_planes) == 7'd{e});
    if (rank[{e}] == 7'd1)
      assert (pick(own_{e}, last_planes) == 7'(entry_next[{e}]));
  end
"""


def list_ends(l):
    return f"""
  // ends of the list of line {l}
  wire [63:0] at_first_{l} = decode(list_first[{l}]);
  wire [63:0] at_last_{l} = decode(list_last[{l}]);

  always @* if (checking) begin
    if (!busy[{l}])
      assert (length[{l}] == 7'd0);
    if (busy[{l}] && !(starting && link_line == 6'd{l}) && !(running && replay_line == 6'd{l})) begin
      assert (length[{l}] != 7'd0 && (length[{l}] != 7'd1 || list_first[{l}] == list_last[{l}]));
      assert (|(at_first_{l} & list_member) && pick(at_first_{l}, line_planes) == 7'd{l} && pick(at_first_{l}, rank_planes) == length[{l}] - 7'd1);
      assert (|(at_last_{l} & list_member) && pick(at_last_{l}, line_planes) == 7'd{l} && pick(at_last_{l}, rank_planes) == 7'd0);
    end
  end
"""


def groups(name, needs, engine=None):
    if name in FAMILIES:
        text, count = FAMILIES[name]
        return [Family(name, [text(index) for index in range(count)], engine=engine, needs=needs)]
    return [Group(name, SINGLE[name], engine=engine, needs=needs)]


FAMILIES = {
    "run": (run_step, len(RUN)),
    "free_entry": (free_entry, LINES),
    "member": (member, LINES),
    "list": (list_ends, LINES),
}


SINGLE = {
    "lookup": LOOKUP,
    "tags": TAGS,
    "candidate": CANDIDATE,
    "link": LINK,
    "line_state": LINE_STATE,
    "fill": FILL,
    "link_line": LINK_LINE,
    "free_ends": FREE_ENDS,
    "start": START,
    "apart": APART,
    "tail": TAIL,
    "successor": SUCCESSOR,
    "room": ROOM,
    "tree": TREE,
    "dirty": DIRTY,
}

# each group, and each entry or line of a family, is an sby task that assumes
# only the groups it names. The groups that compare tags run on z3, since yices'
# induction stalls on them.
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
    expose=["w:u_pending.link_tail", "w:u_pending.current_next"],
    checks=CHECKS,
    reset_held="phase == 3'd0 || gold_reset_n_q == 1'b0",
    abstract=["fakeregfile_128x64", "fakeregfile_64x64", "amo_bank_writeback", "amo_bank_memreq", "amo_bank_pipe"],
    groups=(
        groups("lookup", [])
        + groups("tags", [], engine="smtbmc z3")
        + groups("candidate", [])
        + groups("link", ["candidate"])
        + groups("line_state", ["lookup", "candidate", "fill", "run"])
        + groups("fill", ["line_state", "run"])
        + groups("link_line", ["lookup", "tags", "line_state", "run", "link"], engine="smtbmc z3")
        + groups("run", ["run", "candidate", "line_state", "fill", "link", "link_line", "apart", "free_ends", "list", "member", "successor", "room"])
        + groups("apart", [])
        + groups("free_ends", ["free_entry", "apart", "link"])
        + groups("free_entry", ["apart", "free_ends", "link", "tail", "run"])
        + groups("member", ["apart", "free_ends", "link", "tail", "room", "start", "run"])
        + groups("list", ["apart", "free_ends", "link", "link_line", "lookup", "run", "start", "room"])
        + groups("tail", ["list", "link", "link_line"])
        + groups("successor", ["run", "member"])
        + groups("start", ["lookup", "list", "link_line", "run"])
        + groups("tree", ["run", "link"])
        + groups("room", ["tree"])
        + groups("dirty", ["lookup", "tags", "line_state", "run"], engine="smtbmc z3")
    ),
    needs=["line_state", "dirty"],
))
