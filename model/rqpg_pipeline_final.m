-- Cycle model of the path-select pipeline of the final revision, with the
-- recycling marks, the drain test and the recycle writes. Inputs arrive
-- between clock edges and the rule "clock edge" runs one clk_core cycle.
-- Left out: cwnd and headroom (the maximum tree may pick any eligible path),
-- the offset values (the message model checks the new offset, this model
-- only the write port of QP context B), path enables (every path of a slot
-- is enabled), discards, the header and payload stages, the feedback rate
-- contract and counter wrap.

const
  SEGMENTS: 3;
  MAX_UNITS: 2;
  FEEDBACK_WORDS: 2;
  FEEDBACK_DEPTH: 2;
  ACCESSES: 1;
  PSN_START: 4;

  -- cycles from a feedback write to its retest, 3 for the negative run
  RETEST_DELAY: 4;

  -- false for the negative runs, one rule broken in each
  MARK_BYPASS: true;
  RETEST_BUBBLE: true;
  RETEST_CANCEL: true;
  FEEDBACK_YIELDS: true;
  RETEST_CYCLE_ARMS: true;
  ACCESS_WAITS: true;

type
  slot_t: scalarset(2);
  path_t: scalarset(2);
  units_t: 1..MAX_UNITS;
  count_t: 0..SEGMENTS*MAX_UNITS;
  seq_t: 0..SEGMENTS;
  psn_t: 0..PSN_START+SEGMENTS;
  queue_index_t: 0..FEEDBACK_DEPTH-1;
  queue_count_t: 0..FEEDBACK_DEPTH;
  retest_index_t: 0..3;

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

  retest_t: record
    valid: boolean;
    slot: slot_t;
    path: path_t;
  end;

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
  armed_last_cycle: boolean;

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

  -- retest[i] falls due i cycles after the next clock edge
  retest: array [retest_index_t] of retest_t;

  access: access_t;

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

procedure idle_retest(var entry: retest_t);
begin
  entry.valid := false;
  undefine entry.slot;
  undefine entry.path;
end;

function any_armed(): boolean;
begin
  return exists i: retest_index_t do retest[i].valid end;
end;

function armed_for(s: slot_t; p: path_t): boolean;
begin
  return exists i: retest_index_t do
    retest[i].valid & retest[i].slot = s & retest[i].path = p
  end;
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
    | access.valid | any_armed();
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

-- new offset, sequence reset and mark cleared on a drained path
procedure recycle(s: slot_t; p: path_t);
begin
  assert marks[s][p] "recycle of a path that is not marked";
  assert !path_in_selection(s, p)
    "ownership: sequence reset under a segment in selection";
  assert bank[s][p].acked = expected[s][p].sent
    "data: recycle before every packet on the path is acknowledged";
  bank[s][p].seq := 0;
  expected[s][p].seq := 0;
  marks[s][p] := false;
  if RETEST_CANCEL then
    for i: retest_index_t do
      if retest[i].valid then
        if retest[i].slot = s & retest[i].path = p then
          idle_retest(retest[i]);
        end;
      end;
    end;
  end;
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
  armed_last_cycle := false;
  idle_read(read_stage);
  idle_select(select_stage);
  idle_write(write_stage);
  idle_write(hold_stage);
  feedback_in.valid := false;
  undefine feedback_in.entry;
  undefine queue;
  queue_count := 0;
  for i: retest_index_t do
    idle_retest(retest[i]);
  end;
  access.valid := false;
  undefine access.kind;
  undefine access.slot;
  undefine access.path;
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

-- acked either repeats the last value or acknowledges every packet written
-- back, so that a drain can complete
ruleset s: slot_t; p: path_t; all: boolean; flag: boolean do
  rule "feedback word"
    feedback_budget > 0 & !feedback_in.valid
  ==>
  begin
    feedback_in.valid := true;
    feedback_in.entry.slot := s;
    feedback_in.entry.path := p;
    if all then
      cc_acked[s][p] := bank[s][p].sent;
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
var context_b_writers: 0..2;
var context_a_writers: 0..2;
var writers: 0..4;
var start_marks: array [slot_t] of marks_t;
var marks_set: array [slot_t] of marks_t;
var due: retest_t;
var retest_cycle: boolean;
var retest_recycles: boolean;
var head: entry_t;
var feedback_write: boolean;
var feedback_tests: boolean;
var feedback_recycles: boolean;
var arm: boolean;
var access_acts: boolean;
var issue: boolean;
var psn: psn_t;
var low: lows_t;
var next_read: read_stage_t;
var next_select: select_stage_t;
var next_write: write_stage_t;
var found: boolean;
var was_pending: boolean;
var was_armed: boolean;
begin
  was_pending := pending();
  was_armed := any_armed();
  start_marks := marks;
  for s: slot_t do
    for p: path_t do
      marks_set[s][p] := false;
    end;
  end;
  undefine head;

  -- issue decision, made last cycle with the marks it saw
  issue := waiting.valid & !issued_last_cycle & !access.valid;
  if issue then
    issue := can_issue(waiting.slot);
  end;
  if RETEST_BUBBLE & armed_last_cycle then
    issue := false;
  end;

  -- retest due in this cycle, against the words stored at its start
  due := retest[0];
  retest_cycle := due.valid;
  retest_recycles := false;
  if retest_cycle then
    if marks[due.slot][due.path]
       & bank[due.slot][due.path].acked = bank[due.slot][due.path].sent then
      retest_recycles := true;
    end;
  end;

  -- bank write ports: selection, retest, feedback, table access
  for p: path_t do
    bank_written[p] := false;
  end;
  if write_stage.valid then
    bank_written[write_stage.path] := true;
  end;
  feedback_write := false;
  if queue_count > 0 then
    head := queue[0];
    feedback_write := !bank_written[head.path];
    if FEEDBACK_YIELDS & retest_cycle then
      if due.path = head.path then
        feedback_write := false;
      end;
    end;
    if feedback_write then
      bank_written[head.path] := true;
    end;
  end;
  if retest_cycle then
    bank_written[due.path] := true;
  end;

  -- drain test at the feedback write, or a retest four cycles later
  feedback_tests := false;
  feedback_recycles := false;
  arm := false;
  if feedback_write then
    if head.flag | marks[head.slot][head.path] then
      if issue | read_stage.valid | select_stage.valid | write_stage.valid
         | (RETEST_CYCLE_ARMS & retest_cycle) then
        arm := true;
      else
        feedback_tests := true;
        feedback_recycles := head.acked = bank[head.slot][head.path].sent;
      end;
    end;
  end;

  -- a table access acts once every issued segment has written back and no
  -- drain test is armed or made
  access_acts := false;
  if access.valid then
    if !read_stage.valid & !select_stage.valid & !write_stage.valid
       & (!ACCESS_WAITS | (!any_armed() & !feedback_tests)) then
      switch access.kind
      case K_PSN_WRITE, K_LOW_READ, K_B_WRITE:
        access_acts := true;
      else
        access_acts := !bank_written[access.path];
      end;
    end;
  end;

  -- one write per port and cycle; a recycle at a feedback write shares its word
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
    if retest_recycles then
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
  if retest_recycles then
    context_b_writers := context_b_writers + 1;
  end;
  if feedback_recycles then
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

  -- cycle 3, write-back at the end of the cycle
  if write_stage.valid then
    bank[write_stage.slot][write_stage.path].seq := write_stage.low.seq;
    bank[write_stage.slot][write_stage.path].sent := write_stage.low.sent;
    context_a[write_stage.slot] := write_stage.psn;
  end;

  -- retest, then the feedback write with its own drain test
  if retest_recycles then
    recycle(due.slot, due.path);
  end;
  if feedback_write then
    bank[head.slot][head.path].acked := head.acked;
    assert head.acked <= bank[head.slot][head.path].sent
      "data: acked above sent";
    if head.flag then
      marks[head.slot][head.path] := true;
      marks_set[head.slot][head.path] := true;
    end;
    if feedback_recycles then
      recycle(head.slot, head.path);
    end;
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  if access_acts then
    switch access.kind
    case K_PSN_WRITE:
      context_a[access.slot] := PSN_START;
      expected_psn[access.slot] := PSN_START;
    case K_LOW_WRITE:
      bank[access.slot][access.path].seq := 0;
      expected[access.slot][access.path].seq := 0;
      marks[access.slot][access.path] := false;
    case K_LOW_READ:
      assert bank[access.slot][access.path].seq
             = expected[access.slot][access.path].seq
             & bank[access.slot][access.path].sent
             = expected[access.slot][access.path].sent
        "data: table read returns a word that a segment still changes";
      assert !armed_for(access.slot, access.path)
        "data: table read between a mark and its drain test";
    case K_HIGH_WRITE:
      marks[access.slot][access.path] := false;
    case K_B_WRITE:
    end;
    access.valid := false;
    undefine access.kind;
    undefine access.slot;
    undefine access.path;
  end;

  -- a cycle with work waiting must move some of it
  assert !was_pending | issue | read_stage.valid | select_stage.valid
         | write_stage.valid | feedback_write | access_acts | was_armed
    "deadlock: nothing moves while work is waiting";

  -- retest line
  for i: retest_index_t do
    if i < 3 then
      retest[i] := retest[i + 1];
    else
      idle_retest(retest[i]);
    end;
  end;
  if arm then
    retest[RETEST_DELAY - 1].valid := true;
    retest[RETEST_DELAY - 1].slot := head.slot;
    retest[RETEST_DELAY - 1].path := head.path;
  end;
  armed_last_cycle := arm;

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
end;

-- checks

invariant "issue at most every other cycle"
  !(read_stage.valid & select_stage.valid)
  & !(select_stage.valid & write_stage.valid)
  & !(write_stage.valid & hold_stage.valid);

invariant "a drained marked path has a retest armed"
  forall s: slot_t do forall p: path_t do
    (marks[s][p] & bank[s][p].acked = bank[s][p].sent) -> armed_for(s, p)
  end end;

-- scenarios that the run must reach

cover "forwarding three cycles after a segment of the slot"
  read_stage.valid & hold_stage.valid & read_stage.slot = hold_stage.slot;

cover "segment waits with every path of its slot marked"
  waiting.valid & forall p: path_t do marks[waiting.slot][p] end;

cover "retest armed with a segment on the path in selection"
  exists i: retest_index_t do
    retest[i].valid & path_in_selection(retest[i].slot, retest[i].path)
  end;

cover "retest recycles a path"
  retest[0].valid & marks[retest[0].slot][retest[0].path]
  & bank[retest[0].slot][retest[0].path].acked
    = bank[retest[0].slot][retest[0].path].sent;

cover "path recycled at its feedback write"
  queue_count > 0 & !read_stage.valid & !select_stage.valid
  & !write_stage.valid & !retest[0].valid
  & (queue[0].flag | marks[queue[0].slot][queue[0].path])
  & queue[0].acked = bank[queue[0].slot][queue[0].path].sent;

cover "table access waits for a retest"
  access.valid & !read_stage.valid & !select_stage.valid
  & !write_stage.valid & exists i: retest_index_t do retest[i].valid end;

cover "feedback head waits for a retest of its bank"
  queue_count > 0 & retest[0].valid & retest[0].path = queue[0].path;
