-- Cycle model of the path-select pipeline of the final revision. Inputs
-- arrive between clock edges and the rule "clock edge" runs one clk_core
-- cycle. Left out: cwnd and headroom (the maximum tree may pick any eligible
-- path), the offset values (the message model checks the new offset, this
-- model only the write port of QP context B), the read of the test operands
-- and the head's wait for them (a test uses the words stored at the start of
-- its cycle), path enables (every path of a slot is enabled), discards, the
-- header and payload stages, the feedback rate contract and counter wrap.

const
  SEGMENTS: 3;
  MAX_UNITS: 2;
  FEEDBACK_WORDS: 2;
  FEEDBACK_DEPTH: 2;
  ACCESSES: 1;
  PSN_START: 4;

  -- cycles from a passing test to its pending recycle, 2 for the negative run
  RECYCLE_DELAY: 3;

  -- false for the negative runs, one rule broken in each
  MARK_BYPASS: true;
  IMMEDIATE_WAITS: true;
  WRITE_BACK_CANCELS: true;
  FAILED_TEST_CANCELS: true;
  PENDING_ABSORBS_PASS: true;
  DUE_RECYCLE_FIRST: true;
  RESET_IN_FEEDBACK_WRITE: true;
  FLAG_BEFORE_RECYCLE: true;
  ACCESS_WAITS_PENDING: true;
  HEAD_HELD_FOR_ACCESS: true;
  HEAD_HELD_WHEN_DUE: true;

  -- false puts back a missing issue after a test whose recycle is pending,
  -- which the issue check must catch
  ISSUE_IGNORES_RECYCLING: true;

  -- false puts back the earlier wait of a table access for an empty
  -- feedback queue once a flag has been seen, which the wait check must catch
  ACCESS_IGNORES_QUEUE: true;

type
  slot_t: scalarset(2);
  path_t: scalarset(2);
  units_t: 1..MAX_UNITS;
  count_t: 0..SEGMENTS*MAX_UNITS;
  seq_t: 0..SEGMENTS;
  psn_t: 0..PSN_START+SEGMENTS;
  queue_index_t: 0..FEEDBACK_DEPTH-1;
  queue_count_t: 0..FEEDBACK_DEPTH;
  line_index_t: 0..2;

  word_t: record
    seq: seq_t;
    sent: count_t;
    acked: count_t;
  end;

  marks_t: array [path_t] of boolean;

  -- sequence and sent as selection reads and forwards them
  low_t: record
    seq: seq_t;
    sent: count_t;
  end;
  lows_t: array [path_t] of low_t;

  -- cycle 1: read data on the macro outputs and the registered marks
  read_stage_t: record
    valid: boolean;
    slot: slot_t;
    units: units_t;
    psn: psn_t;
    low: lows_t;
    marks: marks_t;
  end;

  -- cycle 2: sequence + 1 and sent + length for every path, and the path that
  -- the tree picks
  select_stage_t: record
    valid: boolean;
    slot: slot_t;
    psn: psn_t;
    next: lows_t;
    marks: marks_t;
    choice: path_t;
  end;

  -- cycle 3 write-back, then held one more cycle for forwarding
  write_stage_t: record
    valid: boolean;
    slot: slot_t;
    path: path_t;
    psn: psn_t;
    low: low_t;
  end;

  entry_t: record
    slot: slot_t;
    path: path_t;
    acked: count_t;
    flag: boolean;
  end;

  recycle_t: record
    valid: boolean;
    slot: slot_t;
    path: path_t;
  end;

  -- acked of a feedback word: the last value again, every packet written
  -- back, or one unit below the last value (the field is absolute and the
  -- last word wins)
  acked_t: enum { A_REPEAT, A_ALL, A_LOWER };

  kind_t: enum { K_PSN_WRITE, K_LOW_WRITE, K_LOW_READ, K_HIGH_WRITE,
                 K_B_WRITE };

  access_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    path: path_t;
  end;

var
  context_a: array [slot_t] of psn_t;
  bank: array [slot_t] of array [path_t] of word_t;
  marks: array [slot_t] of marks_t;

  -- marks as the issue decision of the last cycle saw them
  issue_marks: array [slot_t] of marks_t;

  waiting: record
    valid: boolean;
    slot: slot_t;
    units: units_t;
  end;
  issued_last_cycle: boolean;

  read_stage: read_stage_t;
  select_stage: select_stage_t;
  write_stage: write_stage_t;
  hold_stage: write_stage_t;

  feedback_in: record
    valid: boolean;
    entry: entry_t;
  end;
  queue: array [queue_index_t] of entry_t;
  queue_count: queue_count_t;
  flag_written: boolean;

  -- pending recycles, line[i] falls due i cycles after the next clock edge
  line: array [line_index_t] of recycle_t;

  access: access_t;

  -- cycles that a ready table access has been kept from acting
  access_wait: 0..3;

  segment_budget: 0..SEGMENTS;
  feedback_budget: 0..FEEDBACK_WORDS;
  access_budget: 0..ACCESSES;

  -- congestion control: the last acked sent for each path word
  cc_acked: array [slot_t] of array [path_t] of count_t;

  -- every segment selected so far, applied in issue order
  expected_psn: array [slot_t] of psn_t;
  expected: array [slot_t] of array [path_t] of low_t;

procedure idle_read(var stage: read_stage_t);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.units;
  undefine stage.psn;
  undefine stage.low;
  undefine stage.marks;
end;

procedure idle_select(var stage: select_stage_t);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.psn;
  undefine stage.next;
  undefine stage.marks;
  undefine stage.choice;
end;

procedure idle_write(var stage: write_stage_t);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.path;
  undefine stage.psn;
  undefine stage.low;
end;

procedure idle_recycle(var entry: recycle_t);
begin
  entry.valid := false;
  undefine entry.slot;
  undefine entry.path;
end;

function any_pending(): boolean;
begin
  return exists i: line_index_t do line[i].valid end;
end;

function pending_for(s: slot_t; p: path_t): boolean;
begin
  return exists i: line_index_t do
    line[i].valid & line[i].slot = s & line[i].path = p
  end;
end;

function pending_count(s: slot_t; p: path_t): 0..3;
var count: 0..3;
begin
  count := 0;
  for i: line_index_t do
    if line[i].valid then
      if line[i].slot = s & line[i].path = p then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function flag_inside(): boolean;
begin
  if feedback_in.valid then
    if feedback_in.entry.flag then
      return true;
    end;
  end;
  return exists i: queue_index_t do i < queue_count & queue[i].flag end;
end;

-- a waiting segment is work once the issue decision has seen a free path
function can_issue(s: slot_t): boolean;
begin
  return exists p: path_t do !issue_marks[s][p] end;
end;

function pending(): boolean;
begin
  return (waiting.valid & can_issue(waiting.slot)) | read_stage.valid
    | select_stage.valid | write_stage.valid | queue_count > 0
    | access.valid | any_pending();
end;

-- a segment in cycles 1 to 3 that read the path unmarked may take it
function path_in_selection(s: slot_t; p: path_t): boolean;
begin
  if read_stage.valid then
    if read_stage.slot = s & !read_stage.marks[p] then
      return true;
    end;
  end;
  if select_stage.valid then
    if select_stage.slot = s & !select_stage.marks[p] then
      return true;
    end;
  end;
  if write_stage.valid then
    if write_stage.slot = s & write_stage.path = p then
      return true;
    end;
  end;
  return false;
end;

-- the stored sequence of a path word that no segment is about to write
function sequence_right(s: slot_t; p: path_t): boolean;
begin
  if write_stage.valid then
    if write_stage.slot = s & write_stage.path = p then
      return true;
    end;
  end;
  if RESET_IN_FEEDBACK_WRITE & pending_for(s, p) then
    return bank[s][p].seq = 0;
  end;
  return bank[s][p].seq = expected[s][p].seq;
end;

startstate "after the clear"
begin
  for s: slot_t do
    context_a[s] := 0;
    expected_psn[s] := 0;
    for p: path_t do
      bank[s][p].seq := 0;
      bank[s][p].sent := 0;
      bank[s][p].acked := 0;
      marks[s][p] := false;
      issue_marks[s][p] := false;
      cc_acked[s][p] := 0;
      expected[s][p].seq := 0;
      expected[s][p].sent := 0;
    end;
  end;
  waiting.valid := false;
  undefine waiting.slot;
  undefine waiting.units;
  issued_last_cycle := false;
  idle_read(read_stage);
  idle_select(select_stage);
  idle_write(write_stage);
  idle_write(hold_stage);
  feedback_in.valid := false;
  undefine feedback_in.entry;
  undefine queue;
  queue_count := 0;
  flag_written := false;
  for i: line_index_t do
    idle_recycle(line[i]);
  end;
  access.valid := false;
  undefine access.kind;
  undefine access.slot;
  undefine access.path;
  access_wait := 0;
  segment_budget := SEGMENTS;
  feedback_budget := FEEDBACK_WORDS;
  access_budget := ACCESSES;
end;

-- inputs for the next cycle

ruleset s: slot_t; u: units_t do
  rule "segment ready"
    segment_budget > 0 & !waiting.valid
  ==>
  begin
    waiting.valid := true;
    waiting.slot := s;
    waiting.units := u;
    segment_budget := segment_budget - 1;
  end;
end;

ruleset s: slot_t; p: path_t; a: acked_t; flag: boolean do
  rule "feedback word"
    feedback_budget > 0 & !feedback_in.valid
    & (a != A_LOWER | cc_acked[s][p] > 0)
  ==>
  begin
    feedback_in.valid := true;
    feedback_in.entry.slot := s;
    feedback_in.entry.path := p;
    switch a
    case A_ALL: cc_acked[s][p] := bank[s][p].sent;
    case A_LOWER: cc_acked[s][p] := cc_acked[s][p] - 1;
    case A_REPEAT:
    end;
    feedback_in.entry.acked := cc_acked[s][p];
    feedback_in.entry.flag := flag;
    feedback_budget := feedback_budget - 1;
  end;
end;

ruleset k: kind_t; s: slot_t; p: path_t do
  rule "table request"
    access_budget > 0 & !access.valid
  ==>
  begin
    access.valid := true;
    access.kind := k;
    access.slot := s;
    if k != K_PSN_WRITE & k != K_B_WRITE then
      access.path := p;
    end;
    access_budget := access_budget - 1;
  end;
end;

-- any eligible path, or any path when none is (the fallback of the tree)
ruleset p: path_t do
  rule "maximum tree"
    select_stage.valid & isundefined(select_stage.choice)
    & (!select_stage.marks[p]
       | forall q: path_t do select_stage.marks[q] end)
  ==>
  begin
    select_stage.choice := p;
  end;
end;

rule "clock edge"
  !select_stage.valid | !isundefined(select_stage.choice)
==>
var bank_written: array [path_t] of boolean;
var context_b_writers: 0..3;
var context_a_writers: 0..2;
var writers: 0..4;
var mark_clears: 0..3;
var start_marks: array [slot_t] of marks_t;
var marks_set: array [slot_t] of marks_t;
var marks_cleared: array [slot_t] of marks_t;
var allowed: boolean;
var issue: boolean;
var due: recycle_t;
var due_recycles: boolean;
var head: entry_t;
var feedback_write: boolean;
var tests: boolean;
var passes: boolean;
var immediate: boolean;
var defer: boolean;
var reset_stands: boolean;
var selection_busy: boolean;
var access_ready: boolean;
var access_blocked: boolean;
var head_held: boolean;
var access_acts: boolean;
var psn: psn_t;
var low: lows_t;
var next_read: read_stage_t;
var next_select: select_stage_t;
var next_write: write_stage_t;
var found: boolean;
var was_pending: boolean;
var had_pending: boolean;
begin
  was_pending := pending();
  had_pending := any_pending();
  start_marks := marks;
  for s: slot_t do
    for p: path_t do
      marks_set[s][p] := false;
      marks_cleared[s][p] := false;
    end;
  end;
  undefine head;

  -- issue decision, made last cycle from the table request and the marks
  allowed := waiting.valid & !issued_last_cycle & !access.valid;
  if allowed then
    allowed := can_issue(waiting.slot);
  end;
  issue := allowed;
  if !ISSUE_IGNORES_RECYCLING & line[RECYCLE_DELAY - 1].valid then
    issue := false;
  end;
  assert issue = allowed "issue suppressed by recycling";

  -- table access ready once cycles 1 to 3 are empty, as no segment can be
  -- in cycle 0 with a request pending
  access_ready := access.valid & !read_stage.valid & !select_stage.valid
                  & !write_stage.valid;

  -- bank write ports: selection, then feedback, then the table access
  for p: path_t do
    bank_written[p] := false;
  end;
  if write_stage.valid then
    bank_written[write_stage.path] := true;
  end;
  feedback_write := false;
  head_held := false;
  if queue_count > 0 then
    head := queue[0];

    -- A head that may test is held while a table access is ready, in a
    -- cycle in which a pending recycle falls due and in the access's own
    -- cycle. Before the first flag only a flagged head may test.
    head_held := HEAD_HELD_FOR_ACCESS & access_ready
                 & ((HEAD_HELD_WHEN_DUE & line[0].valid) | !had_pending)
                 & (head.flag | flag_written);
    if head_held & !bank_written[head.path] then
      cover "feedback head held for a table access" true;
    end;
    feedback_write := !bank_written[head.path] & !head_held;
    if feedback_write then
      bank_written[head.path] := true;
    end;
  end;

  -- drain test against the sent stored at the start of the cycle
  tests := false;
  passes := false;
  if feedback_write then
    tests := head.flag | marks[head.slot][head.path];
    passes := tests & head.acked = bank[head.slot][head.path].sent;
  end;

  -- cancels of pending recycles by a write-back or a failing test
  reset_stands := false;
  for i: line_index_t do
    if line[i].valid then
      if WRITE_BACK_CANCELS & write_stage.valid then
        if write_stage.slot = line[i].slot & write_stage.path = line[i].path then
          cover "pending recycle cancelled by a write-back" true;
          idle_recycle(line[i]);
        end;
      end;
    end;
    if line[i].valid then
      if FAILED_TEST_CANCELS & tests & !passes then
        if head.slot = line[i].slot & head.path = line[i].path then
          cover "pending recycle cancelled by a failing test" true;
          idle_recycle(line[i]);
          reset_stands := RESET_IN_FEEDBACK_WRITE;
        end;
      end;
    end;
  end;
  due := line[0];
  due_recycles := due.valid;

  -- a pass makes the recycle now with cycles 0 to 2 empty and no recycle
  -- due, otherwise once those segments have written back
  selection_busy := issue | read_stage.valid | select_stage.valid;
  immediate := false;
  defer := false;
  if passes then
    if PENDING_ABSORBS_PASS & pending_for(head.slot, head.path) then
      cover "pass while a recycle of the path is pending" true;
    elsif (IMMEDIATE_WAITS & selection_busy)
          | (DUE_RECYCLE_FIRST & due_recycles) then
      defer := true;
      if due_recycles & !selection_busy then
        cover "due recycle takes the cycle of an immediate one" true;
      end;
    else
      immediate := true;
    end;
  end;

  -- a ready table access acts once no recycle is pending and, for a path
  -- bank write, the bank is free
  access_blocked := false;
  if access_ready then
    if ACCESS_WAITS_PENDING & had_pending then
      cover "table access waits for a pending recycle" true;
      access_blocked := true;
    end;
    if !ACCESS_IGNORES_QUEUE & (queue_count > 0 | feedback_in.valid)
       & (flag_written | flag_inside()) then
      access_blocked := true;
    end;
  end;
  access_acts := false;
  if access_ready & !access_blocked then
    switch access.kind
    case K_PSN_WRITE, K_LOW_READ, K_B_WRITE:
      access_acts := true;
    else
      access_acts := !bank_written[access.path];
    end;
  end;

  -- A ready access waits for at most the three recycles pending when it
  -- became ready. A wait for the bank port behind an unflagged head before
  -- the first flag is the base revision's and is not counted.
  if access_blocked then
    assert access_wait < 3 "liveness: table access waits more than three cycles";
    access_wait := access_wait + 1;
    if access_wait = 3 then
      cover "table access waits three cycles for recycles" true;
    end;
  end;

  -- one write per port and cycle; the sequence reset shares the feedback
  -- write unless the negative run gives it to the recycle
  for p: path_t do
    writers := 0;
    if write_stage.valid then
      if write_stage.path = p then
        writers := writers + 1;
      end;
    end;
    if feedback_write then
      if head.path = p then
        writers := writers + 1;
      end;
    end;
    if !RESET_IN_FEEDBACK_WRITE & due_recycles then
      if due.path = p then
        writers := writers + 1;
      end;
    end;
    if access_acts then
      if access.kind = K_LOW_WRITE | access.kind = K_HIGH_WRITE then
        if access.path = p then
          writers := writers + 1;
        end;
      end;
    end;
    assert writers <= 1 "ownership: two writers on one bank write port";
  end;
  context_b_writers := 0;
  if due_recycles then
    context_b_writers := context_b_writers + 1;
  end;
  if immediate then
    context_b_writers := context_b_writers + 1;
  end;
  if access_acts & access.kind = K_B_WRITE then
    context_b_writers := context_b_writers + 1;
  end;
  assert context_b_writers <= 1
    "ownership: two writers on the context B write port";
  context_a_writers := 0;
  if write_stage.valid then
    context_a_writers := context_a_writers + 1;
  end;
  if access_acts & access.kind = K_PSN_WRITE then
    context_a_writers := context_a_writers + 1;
  end;
  assert context_a_writers <= 1
    "ownership: two writers on the context A write port";

  -- cycle 0, reads return the words and marks as they were before this cycle
  idle_read(next_read);
  if issue then
    next_read.valid := true;
    next_read.slot := waiting.slot;
    next_read.units := waiting.units;
    next_read.psn := context_a[waiting.slot];
    for p: path_t do
      next_read.low[p].seq := bank[waiting.slot][p].seq;
      next_read.low[p].sent := bank[waiting.slot][p].sent;
    end;
    next_read.marks := marks[waiting.slot];
  end;

  -- cycle 1, forward the segment issued two or three cycles earlier
  idle_select(next_select);
  if read_stage.valid then
    psn := read_stage.psn;
    low := read_stage.low;
    if write_stage.valid then
      if write_stage.slot = read_stage.slot then
        psn := write_stage.psn;
        low[write_stage.path] := write_stage.low;
      end;
    elsif hold_stage.valid then
      if hold_stage.slot = read_stage.slot then
        psn := hold_stage.psn;
        low[hold_stage.path] := hold_stage.low;
      end;
    end;

    assert psn = expected_psn[read_stage.slot]
      "data: psn misses an earlier segment of the slot";
    for p: path_t do
      assert low[p].sent = expected[read_stage.slot][p].sent
        "data: sent misses an earlier segment of the slot";
      if !read_stage.marks[p] then
        assert low[p].seq = expected[read_stage.slot][p].seq
          "data: sequence misses a write of the path";
      end;
    end;

    next_select.valid := true;
    next_select.slot := read_stage.slot;
    next_select.psn := psn;
    next_select.marks := read_stage.marks;
    for p: path_t do
      next_select.next[p].seq := low[p].seq + 1;
      next_select.next[p].sent := low[p].sent + read_stage.units;
    end;
  end;

  -- A failing test leaves the reset of the cancelled recycle's test in place.
  -- A segment now in cycle 2 that takes the path still writes its own count.
  if reset_stands then
    expected[head.slot][head.path].seq := 0;
  end;

  -- cycle 2, registered with psn + 1
  idle_write(next_write);
  if select_stage.valid then
    assert !select_stage.marks[select_stage.choice]
      "ownership: segment takes a path marked before its cycle 0";
    next_write.valid := true;
    next_write.slot := select_stage.slot;
    next_write.path := select_stage.choice;
    next_write.psn := select_stage.psn + 1;
    next_write.low := select_stage.next[select_stage.choice];
    expected_psn[select_stage.slot] := select_stage.psn + 1;
    expected[select_stage.slot][select_stage.choice]
      := select_stage.next[select_stage.choice];
  end;

  -- recycles of this cycle, checked against the state at its start
  if due_recycles then
    cover "pending recycle made" true;
    found := marks[due.slot][due.path];
    if feedback_write then
      if head.flag & head.slot = due.slot & head.path = due.path then
        cover "flagged write to the path in its recycle cycle" true;
        found := true;
      end;
    end;
    assert found "recycle of a path that is not marked";
    assert !path_in_selection(due.slot, due.path)
      "ownership: recycle under a segment in selection";
    assert bank[due.slot][due.path].acked = expected[due.slot][due.path].sent
      "data: recycle before every packet on the path is acknowledged";
    marks_cleared[due.slot][due.path] := true;
  end;
  if immediate then
    cover "recycle at its feedback write" true;
    assert !path_in_selection(head.slot, head.path)
           & !(issue & waiting.slot = head.slot
               & !marks[head.slot][head.path])
      "ownership: recycle under a segment in selection";
    assert head.acked = expected[head.slot][head.path].sent
      "data: recycle before every packet on the path is acknowledged";
    marks_cleared[head.slot][head.path] := true;
  end;

  -- cycle 3, write-back at the end of the cycle
  if write_stage.valid then
    bank[write_stage.slot][write_stage.path].seq := write_stage.low.seq;
    bank[write_stage.slot][write_stage.path].sent := write_stage.low.sent;
    context_a[write_stage.slot] := write_stage.psn;
  end;

  -- feedback write, with the sequence reset of a passing test
  if feedback_write then
    bank[head.slot][head.path].acked := head.acked;
    assert head.acked <= bank[head.slot][head.path].sent
      "data: acked above sent";
    if head.flag then
      marks_set[head.slot][head.path] := true;
      flag_written := true;
    end;
    if passes & RESET_IN_FEEDBACK_WRITE then
      bank[head.slot][head.path].seq := 0;
    end;
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if !RESET_IN_FEEDBACK_WRITE & due_recycles then
    bank[due.slot][due.path].seq := 0;
  end;
  if !RESET_IN_FEEDBACK_WRITE & immediate then
    bank[head.slot][head.path].seq := 0;
  end;
  for s: slot_t do
    for p: path_t do
      if marks_cleared[s][p] then
        expected[s][p].seq := 0;
      end;
    end;
  end;

  if access_acts then
    switch access.kind
    case K_PSN_WRITE:
      context_a[access.slot] := PSN_START;
      expected_psn[access.slot] := PSN_START;
    case K_LOW_WRITE:
      bank[access.slot][access.path].seq := 0;
      expected[access.slot][access.path].seq := 0;
      marks_cleared[access.slot][access.path] := true;
    case K_LOW_READ:
      assert !pending_for(access.slot, access.path)
        "data: table read while a recycle of the path is pending";
      assert bank[access.slot][access.path].seq
             = expected[access.slot][access.path].seq
             & bank[access.slot][access.path].sent
             = expected[access.slot][access.path].sent
        "data: table read returns a word that a segment still changes";
    case K_HIGH_WRITE:
      marks_cleared[access.slot][access.path] := true;
    case K_B_WRITE:
    end;
    access.valid := false;
    undefine access.kind;
    undefine access.slot;
    undefine access.path;
    access_wait := 0;
  end;

  -- mark table: one set and one clear in a cycle; the set of a flagged
  -- write counts as made before a recycle of its path
  mark_clears := 0;
  for s: slot_t do
    for p: path_t do
      if marks_cleared[s][p] then
        mark_clears := mark_clears + 1;
      end;
      if marks_set[s][p] & !marks_cleared[s][p] then
        marks[s][p] := true;
      end;
      if marks_cleared[s][p] then
        if FLAG_BEFORE_RECYCLE | !marks_set[s][p] then
          marks[s][p] := false;
        else
          marks[s][p] := true;
        end;
      end;
    end;
  end;
  assert mark_clears <= 1 "ownership: two clears of the mark table in one cycle";
  if mark_clears = 1 then
    if exists s: slot_t do exists p: path_t do
         marks_set[s][p] & !marks_cleared[s][p] end end then
      cover "mark set and mark cleared on different paths in one cycle" true;
    end;
  end;

  -- a cycle with work waiting must move some of it
  assert !was_pending | issue | read_stage.valid | select_stage.valid
         | write_stage.valid | feedback_write | access_acts | had_pending
         | feedback_in.valid
    "deadlock: nothing moves while work is waiting";

  -- pending line
  for i: line_index_t do
    if i < 2 then
      line[i] := line[i + 1];
    else
      idle_recycle(line[i]);
    end;
  end;
  if defer then
    line[RECYCLE_DELAY - 1].valid := true;
    line[RECYCLE_DELAY - 1].slot := head.slot;
    line[RECYCLE_DELAY - 1].path := head.path;
  end;

  -- the next issue decision sees the marks set in this cycle, but a mark
  -- cleared in this cycle only one cycle later
  for s: slot_t do
    for p: path_t do
      if MARK_BYPASS then
        issue_marks[s][p] := start_marks[s][p] | marks_set[s][p];
      else
        issue_marks[s][p] := start_marks[s][p];
      end;
    end;
  end;

  -- stage registers
  hold_stage := write_stage;
  write_stage := next_write;
  select_stage := next_select;
  read_stage := next_read;
  issued_last_cycle := issue;
  if issue then
    waiting.valid := false;
    undefine waiting.slot;
    undefine waiting.units;
  end;

  -- feedback queue merges words for the same slot and path, with the OR of
  -- their flags
  if feedback_in.valid then
    found := false;
    for i: queue_index_t do
      if i < queue_count then
        if queue[i].slot = feedback_in.entry.slot
           & queue[i].path = feedback_in.entry.path then
          found := true;
          queue[i].acked := feedback_in.entry.acked;
          queue[i].flag := queue[i].flag | feedback_in.entry.flag;
        end;
      end;
    end;
    if !found then
      assert queue_count < FEEDBACK_DEPTH "feedback queue overflow";
      queue[queue_count] := feedback_in.entry;
      queue_count := queue_count + 1;
    end;
    feedback_in.valid := false;
    undefine feedback_in.entry;
  end;

  -- words as left by this cycle's writes; inputs change neither
  for s: slot_t do
    for p: path_t do
      assert pending_count(s, p) <= 1 "two recycles pending for one path";
      assert sequence_right(s, p) "data: sequence wrong after a write";
      if marks[s][p] & bank[s][p].acked = bank[s][p].sent then
        assert pending_for(s, p) "a drained marked path has no recycle pending";
      end;
    end;
  end;

  -- scenarios that the run must reach
  cover "forwarding three cycles after a segment of the slot"
    read_stage.valid & hold_stage.valid & read_stage.slot = hold_stage.slot;
  cover "segment waits with every path of its slot marked"
    waiting.valid & forall p: path_t do marks[waiting.slot][p] end;
  cover "recycle pending with a segment on the path in selection"
    exists i: line_index_t do
      line[i].valid & path_in_selection(line[i].slot, line[i].path)
    end;
  cover "two recycles pending"
    exists i: line_index_t do exists j: line_index_t do
      i < j & line[i].valid & line[j].valid
    end end;
end;

-- checks

invariant "issue at most every other cycle"
  !(read_stage.valid & select_stage.valid)
  & !(select_stage.valid & write_stage.valid)
  & !(write_stage.valid & hold_stage.valid);
