const
  WAYS: 2;
  LINES: 3;
  WORDS: 2;
  VALUES: 2;
  UPDATES: 5;
  PENDING: 3;
  REQUESTS: 3;
  READS: 2;

type
  way_t: scalarset(WAYS);
  line_t: scalarset(LINES);
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;
  seq_t: 0..UPDATES;
  count_t: 0..PENDING;
  line_data: array [word_t] of value_t;

  tag_entry: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    busy: boolean;
    replay: boolean;
  end;

  pending_entry: record
    word: word_t;
    seq: seq_t;
  end;

  pending_list: record
    count: count_t;
    entries: array [0..PENDING-1] of pending_entry;
  end;

  stage_kind: enum { stage_empty, stage_update, stage_fill };

  -- same is the word written at the read's own edge, taken when its address matches
  stage: record
    kind: stage_kind;
    way: way_t;
    line: line_t;
    word: word_t;
    seq: seq_t;
    read: value_t;
    same_valid: boolean;
    same: value_t;
    result: value_t;
  end;

  written_word: record
    valid: boolean;
    way: way_t;
    word: word_t;
    data: value_t;
  end;

  element: record
    valid: boolean;
    line: line_t;
    word: word_t;
    seq: seq_t;
  end;

  buffer_state: enum { buffer_empty, buffer_waiting, buffer_half, buffer_full };

  writeback_buffer: record
    state: buffer_state;
    way: way_t;
    line: line_t;
    data: line_data;
  end;

  request: record
    write: boolean;
    line: line_t;
    way: way_t;
  end;

  read_response: record
    way: way_t;
    line: line_t;
    data: line_data;
  end;

  fill_register: record
    valid: boolean;
    way: way_t;
    line: line_t;
    data: line_data;
    bubbles: 0..2;
  end;

var
  head: element;
  tags: array [way_t] of tag_entry;
  pending: array [way_t] of pending_list;
  data: array [way_t] of line_data;
  s1: stage;
  s2: stage;
  s3: stage;
  written: written_word;
  fill: fill_register;
  buffer: writeback_buffer;
  requests: array [0..REQUESTS-1] of request;
  request_count: 0..REQUESTS;
  pulls: 0..2;
  writing: boolean;
  reads: array [0..READS-1] of read_response;
  read_count: 0..READS;
  memory: array [line_t] of line_data;
  arrived: array [line_t] of array [word_t] of seq_t;
  applied: array [line_t] of array [word_t] of seq_t;
  updates_left: 0..UPDATES;

-- functions

function pending_total(): 0..PENDING * WAYS;
var total: 0..PENDING * WAYS;
begin
  total := 0;
  for w: way_t do
    total := total + pending[w].count;
  end;
  return total;
end;

function holds_line(w: way_t; l: line_t): boolean;
begin
  return tags[w].valid & tags[w].line = l;
end;

function in_flight(w: way_t): boolean;
begin
  return (s1.kind = stage_update & s1.way = w)
       | (s2.kind = stage_update & s2.way = w)
       | (s3.kind = stage_update & s3.way = w);
end;

function reads_for(w: way_t): 0..REQUESTS + READS + 1;
var total: 0..REQUESTS + READS + 1;
begin
  total := 0;
  for i: 0..REQUESTS-1 do
    if i < request_count & !requests[i].write & requests[i].way = w then
      total := total + 1;
    end;
  end;
  for r: 0..READS-1 do
    if r < read_count & reads[r].way = w then
      total := total + 1;
    end;
  end;
  if fill.valid & fill.way = w then
    total := total + 1;
  end;
  return total;
end;

function bank_idle(): boolean;
begin
  return !head.valid
       & s1.kind = stage_empty & s2.kind = stage_empty & s3.kind = stage_empty
       & !fill.valid
       & buffer.state = buffer_empty
       & request_count = 0
       & !writing
       & read_count = 0
       & (forall w: way_t do !tags[w].busy end);
end;

procedure clear_stage(var s: stage);
begin
  undefine s;
  s.kind := stage_empty;
end;

procedure push_request(write: boolean; l: line_t; w: way_t);
begin
  assert request_count < REQUESTS "request queue bound";
  requests[request_count].write := write;
  requests[request_count].line := l;
  requests[request_count].way := w;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0..REQUESTS-2 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure remove_read(index: 0..READS-1);
begin
  for i: 0..READS-2 do
    if i >= index & i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
end;

procedure append(w: way_t; word: word_t; seq: seq_t);
begin
  pending[w].entries[pending[w].count].word := word;
  pending[w].entries[pending[w].count].seq := seq;
  pending[w].count := pending[w].count + 1;
end;

procedure pop_pending(w: way_t);
begin
  for i: 0..PENDING-2 do
    if i + 1 < pending[w].count then
      pending[w].entries[i] := pending[w].entries[i + 1];
    end;
  end;
  pending[w].count := pending[w].count - 1;
  undefine pending[w].entries[pending[w].count];
end;

procedure issue(var s: stage; w: way_t; word: word_t; seq: seq_t);
begin
  s.kind := stage_update;
  s.way := w;
  s.line := tags[w].line;
  s.word := word;
  s.seq := seq;
  s.read := data[w][word];
  s.same_valid := s3.kind = stage_update & s3.way = w & s3.word = word;
  if s.same_valid then
    s.same := s3.result;
  end;
  tags[w].dirty := true;
end;

-- one clock edge

-- choice picks the replay line when two are ready and the victim of a miss, so
-- every arbitration and replacement policy is covered
procedure cycle(choice: way_t; memory_action: 0..2; fill_from: 0..READS);
var
  next: stage;
  operand: value_t;
  fill_busy: boolean;
  buffer_ready: boolean;
  head_taken: boolean;
  w: way_t;
  victim: way_t;
  hit: boolean;
  found: boolean;
begin
  clear_stage(next);
  head_taken := false;
  fill_busy := fill.valid;
  buffer_ready := buffer.state = buffer_full;

  -- S0
  if fill.valid & fill.bubbles > 0 then
    next.kind := stage_fill;
    next.way := fill.way;
    next.word := 2 - fill.bubbles;
    fill.bubbles := fill.bubbles - 1;
  end;

  -- victim readout takes the read port after older updates of the line have been written
  if (buffer.state = buffer_waiting | buffer.state = buffer_half) & !in_flight(buffer.way) then
    if buffer.state = buffer_waiting then
      buffer.data[0] := data[buffer.way][0];
      buffer.state := buffer_half;
    else
      buffer.data[1] := data[buffer.way][1];
      buffer.state := buffer_full;
    end;
  elsif next.kind = stage_empty then
    found := false;
    if tags[choice].replay then
      w := choice;
      found := true;
    else
      for other: way_t do
        if tags[other].replay then
          w := other;
          found := true;
        end;
      end;
    end;

    if found then
      issue(next, w, pending[w].entries[0].word, pending[w].entries[0].seq);
      pop_pending(w);
      if pending[w].count = 0 then
        tags[w].busy := false;
        tags[w].replay := false;
      end;
    elsif head.valid then
      hit := false;
      for candidate: way_t do
        if holds_line(candidate, head.line) then
          hit := true;
          w := candidate;
        end;
      end;

      if hit & !tags[w].busy then
        issue(next, w, head.word, head.seq);
        head_taken := true;
      elsif hit then
        if pending_total() < PENDING then
          append(w, head.word, head.seq);
          head_taken := true;
        end;
      else
        victim := choice;
        for other: way_t do
          if tags[victim].busy & !tags[other].busy then
            victim := other;
          end;
        end;
        if pending_total() < PENDING & !tags[victim].busy
           & (tags[victim].valid & tags[victim].dirty -> buffer.state = buffer_empty) then
          -- writeback ahead of the read, so a re-miss to the victim queues behind it
          if tags[victim].valid & tags[victim].dirty then
            buffer.state := buffer_waiting;
            buffer.way := victim;
            buffer.line := tags[victim].line;
            push_request(true, tags[victim].line, victim);
          end;
          push_request(false, head.line, victim);
          tags[victim].valid := true;
          tags[victim].line := head.line;
          tags[victim].dirty := false;
          tags[victim].busy := true;
          tags[victim].replay := false;
          append(victim, head.word, head.seq);
          head_taken := true;
        end;
      end;
    end;
  end;

  -- S2 forwarding, newest first: S2 result, word in S3, word written at the read's edge
  if s2.kind = stage_update then
    if s3.kind = stage_update & s3.way = s2.way & s3.word = s2.word then
      operand := s3.result;
    elsif written.valid & written.way = s2.way & written.word = s2.word then
      operand := written.data;
    elsif s2.same_valid then
      operand := s2.same;
    else
      operand := s2.read;
    end;
    s2.result := (operand + 1) % VALUES;

    -- every update adds one, so the n-th update of a word leaves n
    assert s2.seq = applied[s2.line][s2.word] + 1 "update applied out of order";
    assert s2.result = s2.seq % VALUES "update applied to a stale word";
    applied[s2.line][s2.word] := s2.seq;
    undefine s2.seq;
    undefine s2.read;
    undefine s2.same;
    undefine s2.same_valid;
  end;

  -- S3 write
  undefine written;
  written.valid := false;
  if s3.kind = stage_update then
    data[s3.way][s3.word] := s3.result;
    written.valid := true;
    written.way := s3.way;
    written.word := s3.word;
    written.data := s3.result;
  elsif s3.kind = stage_fill then
    data[s3.way][s3.word] := fill.data[s3.word];
    if s3.word = 1 then
      -- second write returns the fill credit and starts the replay
      tags[s3.way].replay := true;
      undefine fill;
      fill.valid := false;
    end;
  end;

  s3 := s2;
  s2 := s1;
  s1 := next;

  -- request port
  if memory_action = 1 & request_count > 0 & !writing then
    if requests[0].write then
      if buffer_ready then
        writing := true;
        pulls := 0;
        pop_request();
      end;
    else
      assert read_count < READS "read bound";
      assert !(buffer.state != buffer_empty & buffer.line = requests[0].line) "read passes a writeback of its line";
      reads[read_count].way := requests[0].way;
      reads[read_count].line := requests[0].line;
      reads[read_count].data := memory[requests[0].line];
      read_count := read_count + 1;
      pop_request();
    end;
  end;

  -- writeback pulls, memory takes the line after the second
  if memory_action = 2 & writing then
    assert buffer.state = buffer_full "pull from a writeback buffer that is not full";
    pulls := pulls + 1;
    if pulls = 2 then
      memory[buffer.line] := buffer.data;
      undefine buffer;
      buffer.state := buffer_empty;
      writing := false;
      pulls := 0;
    end;
  end;

  -- fill lands while the bank holds its credit
  if fill_from < read_count & !fill_busy then
    w := reads[fill_from].way;
    assert tags[w].busy & !tags[w].replay & tags[w].line = reads[fill_from].line "fill for a line that is not waiting";
    fill.valid := true;
    fill.way := w;
    fill.line := reads[fill_from].line;
    fill.data := reads[fill_from].data;
    fill.bubbles := 2;
    remove_read(fill_from);
  end;

  if head_taken then
    undefine head;
    head.valid := false;
  end;
end;

function enabled(memory_action: 0..2; fill_from: 0..READS): boolean;
begin
  return (memory_action != 1 | (request_count > 0 & !writing))
       & (memory_action != 2 | writing)
       & (fill_from = READS | (fill_from < read_count & !fill.valid));
end;

ruleset choice: way_t; memory_action: 0..2; fill_from: 0..READS do
  ruleset arrive_line: line_t; arrive_word: word_t do
    rule "clock with an element"
      updates_left > 0 & enabled(memory_action, fill_from)
    ==>
    begin
      cycle(choice, memory_action, fill_from);
      if !head.valid then
        head.valid := true;
        head.line := arrive_line;
        head.word := arrive_word;
        head.seq := arrived[arrive_line][arrive_word] + 1;
        arrived[arrive_line][arrive_word] := head.seq;
        updates_left := updates_left - 1;
      end;
    end;
  end;

  rule "clock"
    enabled(memory_action, fill_from)
  ==>
  begin
    cycle(choice, memory_action, fill_from);
  end;
end;

startstate
begin
  undefine head;
  head.valid := false;
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    tags[w].dirty := false;
    tags[w].busy := false;
    tags[w].replay := false;
    undefine pending[w];
    pending[w].count := 0;
    for d: word_t do
      data[w][d] := 0;
    end;
  end;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  undefine written;
  written.valid := false;
  undefine fill;
  fill.valid := false;
  undefine buffer;
  buffer.state := buffer_empty;
  undefine requests;
  request_count := 0;
  pulls := 0;
  writing := false;
  undefine reads;
  read_count := 0;
  for l: line_t do
    for d: word_t do
      memory[l][d] := 0;
      arrived[l][d] := 0;
      applied[l][d] := 0;
    end;
  end;
  updates_left := UPDATES;
end;

-- checks

invariant "one way per line"
  forall a: way_t do forall b: way_t do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].line != tags[b].line
  end end;

invariant "one read per waiting way"
  forall w: way_t do
    reads_for(w) <= 1 & ((tags[w].busy & !tags[w].replay) = (reads_for(w) = 1))
  end;

invariant "idle lines are dirty"
  forall w: way_t do (tags[w].valid & !tags[w].busy) -> tags[w].dirty end;

invariant "busy lines hold their elements"
  forall w: way_t do
    (!tags[w].busy -> pending[w].count = 0) & (tags[w].busy -> pending[w].count > 0)
  end;

invariant "words match their updates when idle"
  bank_idle() ->
    forall l: line_t do forall d: word_t do
      applied[l][d] = arrived[l][d]
      & ((exists w: way_t do holds_line(w, l) & data[w][d] = arrived[l][d] % VALUES end)
         | (!(exists w: way_t do holds_line(w, l) end) & memory[l][d] = arrived[l][d] % VALUES))
    end end;

liveness "bank drains"
  bank_idle();

-- reach

cover "forward from the S2 result"
  s2.kind = stage_update & s3.kind = stage_update & s3.way = s2.way & s3.word = s2.word;

cover "forward from the word in S3"
  s2.kind = stage_update & written.valid & written.way = s2.way & written.word = s2.word
  & !(s3.kind = stage_update & s3.way = s2.way & s3.word = s2.word);

cover "forward from the same-edge write"
  s2.kind = stage_update & s2.same_valid
  & !(s3.kind = stage_update & s3.way = s2.way & s3.word = s2.word)
  & !(written.valid & written.way = s2.way & written.word = s2.word);

cover "readout waits for an update"
  buffer.state = buffer_waiting & in_flight(buffer.way);

cover "re-miss behind its writeback"
  buffer.state != buffer_empty
  & exists i: 0..REQUESTS-1 do i < request_count & !requests[i].write & requests[i].line = buffer.line end;

cover "pending table full"
  pending_total() = PENDING;
