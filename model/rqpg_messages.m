-- Message model of path selection, feedback, table accesses and the clear.
-- Left out: WQEs of more than one packet, counter wrap, window sizes (a
-- segment may take any eligible path, which covers every headroom), feedback
-- queue overflow, the register bridge and the fields that no packet writes
-- (destination QP, entropy base, MTU, partition key). Selection is one issue
-- step and one write-back step per segment with forwarding taken as given;
-- the pipeline model checks the forwarding cycle by cycle.

const
  SLOTS: 2;
  PATHS: 2;
  OFFSETS: 4;
  WQES: 3;
  MAX_UNITS: 2;
  INTAKE_DEPTH: 2;
  ISSUE_DEPTH: 2;
  EXTRA_WORDS: 1;
  PSN_START: 4;
  REASSIGN_SLOT: 1;

  -- 0 base revision, 1 final revision with path recycling
  REVISION: 1;

  -- 0 none, 3 register writes keep the mark, 4 recycle at the test with
  -- segments still in selection, 5 new offset may equal the old one, 6 merged
  -- feedback words keep only the last flag, 7 acked counted in bytes rounded
  -- down
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  path_t: 0..PATHS-1;
  offset_t: 0..OFFSETS-1;
  units_t: 1..MAX_UNITS;
  count_t: 0..WQES*MAX_UNITS;
  seq_t: 0..WQES;
  psn_t: 0..PSN_START+WQES;
  id_t: 0..WQES;
  intake_index_t: 0..INTAKE_DEPTH-1;
  intake_count_t: 0..INTAKE_DEPTH;
  issue_index_t: 0..ISSUE_DEPTH-1;
  issue_count_t: 0..ISSUE_DEPTH;

  writer_t: enum { BY_SELECTION, BY_FEEDBACK, BY_REGISTER, BY_RECYCLE,
                   BY_CLEAR };
  field_t: enum { F_SEQ, F_SENT, F_ACKED, F_CWND };
  mask_t: array [field_t] of boolean;

  path_word_t: record
    seq: seq_t;
    sent: count_t;
    acked: count_t;
  end;

  context_b_t: record
    offset: array [path_t] of offset_t;
    enable: array [path_t] of boolean;
  end;

  segment_t: record
    slot: slot_t;
    units: units_t;
    id: id_t;
  end;

  issued_t: record
    slot: slot_t;
    path: path_t;
    psn: psn_t;
    seq: seq_t;
    sent: count_t;
    units: units_t;
    offset: offset_t;
  end;

  feedback_entry_t: record
    valid: boolean;
    acked: count_t;
    flag: boolean;
  end;

  target_t: enum { T_A_LOW, T_B, T_PATH_LOW, T_PATH_HIGH };

  request_t: record
    valid: boolean;
    write: boolean;
    target: target_t;
    slot: slot_t;
    path: path_t;
  end;

  host_t: enum { H_SETUP_0, H_SETUP_1, H_FREE, H_REASSIGN_HIGH,
                 H_REASSIGN_LOW };
  peer_t: enum { P_LIVE, P_LOST, P_REPLACED };

var
  clearing: boolean;
  clear_slot: slot_t;

  context_a: array [slot_t] of psn_t;
  context_b: array [slot_t] of context_b_t;
  bank: array [slot_t] of array [path_t] of path_word_t;
  mark: array [slot_t] of array [path_t] of boolean;

  intake: array [intake_index_t] of segment_t;
  intake_count: intake_count_t;
  issued: array [issue_index_t] of issued_t;
  issue_count: issue_count_t;
  feedback_queue: array [slot_t] of array [path_t] of feedback_entry_t;

  -- recycle of a passing test, held back for the segments issued before it
  pending: array [slot_t] of array [path_t] of boolean;
  pending_wait: array [slot_t] of array [path_t] of issue_count_t;

  request: request_t;
  host: host_t;
  host_budget: 0..1;

  wqe_budget: id_t;
  extra_budget: 0..EXTRA_WORDS;
  outstanding: array [slot_t] of array [path_t] of array [units_t] of 0..WQES;
  cc_acked: array [slot_t] of array [path_t] of count_t;
  peer: peer_t;

  -- reference values
  next_id: id_t;
  expected_psn: array [slot_t] of psn_t;
  path_count: array [slot_t] of array [path_t] of seq_t;
  flag_seen: array [slot_t] of array [path_t] of boolean;

-- functions

function owns(w: writer_t; f: field_t): boolean;
begin
  switch w
  case BY_SELECTION: return f = F_SEQ | f = F_SENT;
  case BY_FEEDBACK: return f = F_ACKED | f = F_CWND;
  case BY_REGISTER: return true;
  case BY_CLEAR: return true;
  case BY_RECYCLE: return REVISION = 1 & f = F_SEQ;
  end;
end;

function path_in_selection(s: slot_t; p: path_t): boolean;
begin
  for i: issue_index_t do
    if i < issue_count then
      if issued[i].slot = s & issued[i].path = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function slot_inside(s: slot_t): boolean;
begin
  for i: intake_index_t do
    if i < intake_count then
      if intake[i].slot = s then
        return true;
      end;
    end;
  end;
  for i: issue_index_t do
    if i < issue_count then
      if issued[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function being_set_up(s: slot_t): boolean;
begin
  if request.valid then
    return request.target = T_B & request.slot = s;
  end;
  return false;
end;

function any_enabled(s: slot_t): boolean;
begin
  return exists p: path_t do context_b[s].enable[p] end;
end;

function eligible(s: slot_t; p: path_t): boolean;
begin
  return context_b[s].enable[p] & !mark[s][p];
end;

function any_eligible(s: slot_t): boolean;
begin
  return exists p: path_t do eligible(s, p) end;
end;

function any_pending(): boolean;
begin
  return exists s: slot_t do exists p: path_t do pending[s][p] end end;
end;

function drained(s: slot_t; p: path_t): boolean;
begin
  return mark[s][p] & bank[s][p].acked = bank[s][p].sent;
end;

-- one field of a path word; written holds the fields taken in this cycle
procedure write_path(s: slot_t; p: path_t; w: writer_t; f: field_t;
                     value: count_t; var written: mask_t);
begin
  assert owns(w, f) "ownership: writer outside its mask";
  assert !written[f] "ownership: two writers of one field in one cycle";
  if (f = F_SEQ | f = F_SENT) & w != BY_SELECTION & w != BY_CLEAR then
    assert !path_in_selection(s, p)
      "ownership: sequence or sent written under a segment in selection";
  end;
  written[f] := true;
  switch f
  case F_SEQ: bank[s][p].seq := value;
  case F_SENT: bank[s][p].sent := value;
  case F_ACKED: bank[s][p].acked := value;
  case F_CWND:
  end;
end;

procedure clear_mask(var written: mask_t);
begin
  for f: field_t do
    written[f] := false;
  end;
end;

function fresh_offset(s: slot_t; p: path_t): offset_t;
var taken: boolean;
begin
  for o: offset_t do
    taken := false;
    for q: path_t do
      if context_b[s].offset[q] = o & (q != p | FAULT != 5) then
        taken := true;
      end;
    end;
    if !taken then
      return o;
    end;
  end;
  error "no free entropy offset";
  return 0;
end;

-- new offset, sequence reset and mark cleared on a drained path
procedure recycle(s: slot_t; p: path_t; var written: mask_t);
var offset: offset_t;
begin
  assert REVISION = 1 "recycle in the base revision";
  assert drained(s, p) "recycle before the drain";
  assert outstanding[s][p][1] + outstanding[s][p][MAX_UNITS] = 0
    "recycle with packets outstanding";

  offset := fresh_offset(s, p);
  for q: path_t do
    if q != p then
      assert offset != context_b[s].offset[q]
        "recycled offset equals another path's offset";
    end;
  end;
  assert offset != context_b[s].offset[p] "recycled offset equals the old one";

  context_b[s].offset[p] := offset;
  write_path(s, p, BY_RECYCLE, F_SEQ, 0, written);
  mark[s][p] := false;
  path_count[s][p] := 0;
end;

function quiet(): boolean;
begin
  return !clearing & wqe_budget = 0 & extra_budget = 0 & intake_count = 0
    & issue_count = 0 & !request.valid & host = H_FREE & host_budget = 0
    & peer != P_LOST
    & (forall s: slot_t do forall p: path_t do
         !feedback_queue[s][p].valid & !mark[s][p] & !pending[s][p]
         & outstanding[s][p][1] + outstanding[s][p][MAX_UNITS] = 0
       end end);
end;

procedure send_feedback(s: slot_t; p: path_t; word_flag: boolean);
var flag: boolean;
begin
  -- words during the clear are ignored and counted
  if clearing then
    return;
  end;

  -- merge with a waiting word of the same slot and path
  flag := word_flag & REVISION = 1;
  if feedback_queue[s][p].valid then
    assert feedback_queue[s][p].acked <= cc_acked[s][p]
      "feedback acked went back";
    if FAULT != 6 then
      flag := flag | feedback_queue[s][p].flag;
    end;
  end;
  feedback_queue[s][p].valid := true;
  feedback_queue[s][p].acked := cc_acked[s][p];
  feedback_queue[s][p].flag := flag;
  flag_seen[s][p] := flag_seen[s][p] | (word_flag & REVISION = 1);
end;

procedure pop_intake();
begin
  for i: intake_index_t do
    if i + 1 < intake_count then
      intake[i] := intake[i + 1];
    end;
  end;
  intake_count := intake_count - 1;
  undefine intake[intake_count];
end;

procedure host_request(write: boolean; target: target_t; s: slot_t; p: path_t);
begin
  assert !request.valid "request while one is held";
  request.valid := true;
  request.write := write;
  request.target := target;
  request.slot := s;
  request.path := p;
end;

-- start

startstate "reset"
begin
  clearing := true;
  clear_slot := 0;
  undefine context_a;
  undefine context_b;
  undefine bank;
  for s: slot_t do
    for p: path_t do
      mark[s][p] := false;
      feedback_queue[s][p].valid := false;
      undefine feedback_queue[s][p].acked;
      undefine feedback_queue[s][p].flag;
      pending[s][p] := false;
      undefine pending_wait[s][p];
      for u: units_t do
        outstanding[s][p][u] := 0;
      end;
      cc_acked[s][p] := 0;
      path_count[s][p] := 0;
      flag_seen[s][p] := false;
    end;
    expected_psn[s] := 0;
  end;
  undefine intake;
  intake_count := 0;
  undefine issued;
  issue_count := 0;
  request.valid := false;
  undefine request.write;
  undefine request.target;
  undefine request.slot;
  undefine request.path;
  host := H_SETUP_0;
  host_budget := 1;
  wqe_budget := WQES;
  extra_budget := EXTRA_WORDS;
  peer := P_LIVE;
  next_id := 0;
end;

-- clear

rule "clear step"
  clearing
==>
var written: mask_t;
begin
  context_a[clear_slot] := 0;
  for p: path_t do
    context_b[clear_slot].offset[p] := 0;
    context_b[clear_slot].enable[p] := false;
    clear_mask(written);
    for f: field_t do
      write_path(clear_slot, p, BY_CLEAR, f, 0, written);
    end;
  end;
  if clear_slot = SLOTS - 1 then
    clearing := false;
  else
    clear_slot := clear_slot + 1;
  end;
end;

-- wqe intake

ruleset s: slot_t; u: units_t do
  rule "wqe accepted"
    !clearing & wqe_budget > 0 & intake_count < INTAKE_DEPTH
    & !(peer = P_LOST & s = REASSIGN_SLOT) & !being_set_up(s)
  ==>
  begin
    intake[intake_count].slot := s;
    intake[intake_count].units := u;
    intake[intake_count].id := WQES - wqe_budget;
    intake_count := intake_count + 1;
    wqe_budget := wqe_budget - 1;
  end;
end;

rule "wqe discarded"
  intake_count > 0 & !request.valid & !any_enabled(intake[0].slot)
==>
begin
  assert intake[0].id = next_id "order: wqe out of order";
  next_id := next_id + 1;
  pop_intake();
end;

-- path selection through every earlier segment of the slot

ruleset p: path_t do
  rule "segment issued"
    intake_count > 0 & !request.valid & issue_count < ISSUE_DEPTH
    & eligible(intake[0].slot, p)
  ==>
  var s: slot_t;
  var word: path_word_t;
  var psn: psn_t;
  begin
    s := intake[0].slot;
    assert intake[0].id = next_id "order: wqe out of order";
    next_id := next_id + 1;

    psn := context_a[s];
    word := bank[s][p];
    for i: issue_index_t do
      if i < issue_count then
        if issued[i].slot = s then
          psn := issued[i].psn + 1;
          if issued[i].path = p then
            word.seq := issued[i].seq;
            word.sent := issued[i].sent;
          end;
        end;
      end;
    end;
    assert psn = expected_psn[s] "data: psn not one above the slot's last";
    assert word.seq = path_count[s][p]
      "data: path sequence not one per packet on its path";

    issued[issue_count].slot := s;
    issued[issue_count].path := p;
    issued[issue_count].psn := psn;
    issued[issue_count].seq := word.seq + 1;
    issued[issue_count].sent := word.sent + intake[0].units;
    issued[issue_count].units := intake[0].units;
    issued[issue_count].offset := context_b[s].offset[p];
    issue_count := issue_count + 1;
    expected_psn[s] := psn + 1;
    path_count[s][p] := path_count[s][p] + 1;
    pop_intake();
  end;
end;

rule "segment written back"
  issue_count > 0
==>
var written: mask_t;
var s: slot_t;
var p: path_t;
begin
  s := issued[0].slot;
  p := issued[0].path;
  assert bank[s][p].seq + 1 = issued[0].seq
    & bank[s][p].sent + issued[0].units = issued[0].sent
    & context_a[s] = issued[0].psn
    "data: write-back over a word that changed in selection";
  assert issued[0].offset = context_b[s].offset[p]
    "data: packet left on an offset that was replaced";

  clear_mask(written);
  write_path(s, p, BY_SELECTION, F_SEQ, issued[0].seq, written);
  write_path(s, p, BY_SELECTION, F_SENT, issued[0].sent, written);
  context_a[s] := issued[0].psn + 1;
  outstanding[s][p][issued[0].units] := outstanding[s][p][issued[0].units] + 1;

  for i: issue_index_t do
    if i + 1 < issue_count then
      issued[i] := issued[i + 1];
    end;
  end;
  issue_count := issue_count - 1;
  undefine issued[issue_count];

  -- a write-back of the path cancels its pending recycle and restores the
  -- sequence, which this model resets only with the recycle
  cover "pending recycle cancelled by a write-back"
    REVISION = 0 | pending[s][p];
  if pending[s][p] then
    pending[s][p] := false;
    undefine pending_wait[s][p];
  end;
  for t: slot_t do
    for q: path_t do
      if pending[t][q] then
        if pending_wait[t][q] > 0 then
          pending_wait[t][q] := pending_wait[t][q] - 1;
        end;
      end;
    end;
  end;
end;

-- congestion control, counting acked in the block's path units

ruleset s: slot_t; p: path_t; u: units_t; f: boolean do
  rule "packet acknowledged"
    outstanding[s][p][u] > 0 & (REVISION = 1 | !f)
  ==>
  begin
    outstanding[s][p][u] := outstanding[s][p][u] - 1;
    if FAULT != 7 | u > 1 then
      cc_acked[s][p] := cc_acked[s][p] + u;
    end;
    send_feedback(s, p, f);
  end;
end;

ruleset s: slot_t; p: path_t; f: boolean do
  rule "feedback word without acknowledgement"
    extra_budget > 0 & (REVISION = 1 | !f)
    & !(peer = P_LOST & s = REASSIGN_SLOT)
  ==>
  begin
    extra_budget := extra_budget - 1;
    send_feedback(s, p, f);
  end;
end;

ruleset s: slot_t; p: path_t do
  rule "feedback written"
    feedback_queue[s][p].valid
  ==>
  var written: mask_t;
  begin
    clear_mask(written);
    write_path(s, p, BY_FEEDBACK, F_ACKED, feedback_queue[s][p].acked, written);
    write_path(s, p, BY_FEEDBACK, F_CWND, 0, written);
    assert bank[s][p].acked <= bank[s][p].sent "data: acked above sent";
    if feedback_queue[s][p].flag then
      mark[s][p] := true;
    end;
    assert mark[s][p] | !flag_seen[s][p] "data: congestion flag lost";
    flag_seen[s][p] := false;

    -- A segment issued before the mark may still take the path, so a
    -- passing test recycles once every segment now in selection has
    -- written back. A failing test cancels a pending recycle.
    if mark[s][p] then
      if !drained(s, p) then
        pending[s][p] := false;
        undefine pending_wait[s][p];
      elsif !pending[s][p] then
        if issue_count = 0 | FAULT = 4 then
          recycle(s, p, written);
        else
          pending[s][p] := true;
          pending_wait[s][p] := issue_count;
        end;
      end;
    end;

    feedback_queue[s][p].valid := false;
    undefine feedback_queue[s][p].acked;
    undefine feedback_queue[s][p].flag;
  end;

  rule "pending recycle"
    pending[s][p] & pending_wait[s][p] = 0
  ==>
  var written: mask_t;
  begin
    clear_mask(written);
    recycle(s, p, written);
    pending[s][p] := false;
    undefine pending_wait[s][p];
  end;
end;

-- the peer of one slot goes away and software reassigns the slot

rule "peer lost"
  peer = P_LIVE & host = H_FREE & !slot_inside(REASSIGN_SLOT) & !clearing
==>
begin
  peer := P_LOST;
  for p: path_t do
    for u: units_t do
      outstanding[REASSIGN_SLOT][p][u] := 0;
    end;
    cc_acked[REASSIGN_SLOT][p] := 0;
  end;
end;

-- host program of table accesses

rule "host sets up slot 0"
  host = H_SETUP_0 & !request.valid & !slot_inside(0)
==>
begin
  host_request(true, T_B, 0, 0);
end;

rule "host sets up slot 1"
  host = H_SETUP_1 & !request.valid & !slot_inside(1)
==>
begin
  host_request(true, T_B, 1, 0);
end;

rule "host writes psn"
  host = H_FREE & !request.valid & host_budget > 0
==>
begin
  host_budget := 0;
  host_request(true, T_A_LOW, 0, 0);
end;

ruleset p: path_t do
  rule "host reads path word"
    host = H_FREE & !request.valid & host_budget > 0
  ==>
  begin
    host_budget := 0;
    host_request(false, T_PATH_LOW, 0, p);
  end;
end;

-- acked goes first so that in-flight never reads negative
rule "host reassigns slot"
  host = H_FREE & !request.valid & peer = P_LOST
  & forall p: path_t do !feedback_queue[REASSIGN_SLOT][p].valid end
==>
begin
  host := H_REASSIGN_HIGH;
  host_request(true, T_PATH_HIGH, REASSIGN_SLOT, 0);
end;

-- table access: issue has stopped, act once every issued segment is back
-- and no recycle is pending

rule "table access"
  request.valid & !clearing & issue_count = 0 & !any_pending()
==>
var written: mask_t;
var s: slot_t;
var p: path_t;
begin
  s := request.slot;
  p := request.path;
  clear_mask(written);
  switch request.target
  case T_A_LOW:
    context_a[s] := PSN_START;
    expected_psn[s] := PSN_START;
  case T_B:
    context_b[s].offset[0] := 0;
    context_b[s].offset[1] := 1;
    context_b[s].enable[0] := true;
    context_b[s].enable[1] := s = 0;
  case T_PATH_LOW:
    if request.write then
      write_path(s, p, BY_REGISTER, F_SEQ, 0, written);
      write_path(s, p, BY_REGISTER, F_SENT, 0, written);
      path_count[s][p] := 0;
    else
      assert bank[s][p].seq = path_count[s][p] "data: read of a stale sequence";
    end;
  case T_PATH_HIGH:
    write_path(s, p, BY_REGISTER, F_ACKED, 0, written);
    write_path(s, p, BY_REGISTER, F_CWND, 0, written);
  end;
  if request.write & (request.target = T_PATH_LOW | request.target = T_PATH_HIGH)
     & FAULT != 3 then
    mark[s][p] := false;
  end;

  -- acknowledge
  request.valid := false;
  undefine request.write;
  undefine request.target;
  undefine request.slot;
  undefine request.path;
  switch host
  case H_SETUP_0: host := H_SETUP_1;
  case H_SETUP_1: host := H_FREE;
  case H_FREE: host := H_FREE;
  case H_REASSIGN_HIGH:
    host := H_REASSIGN_LOW;
    host_request(true, T_PATH_LOW, REASSIGN_SLOT, 0);
  case H_REASSIGN_LOW:
    host := H_FREE;
    peer := P_REPLACED;
  end;
end;

-- every run is finite, so a state other than this one with no rule enabled
-- is a deadlock
rule "idle"
  quiet()
==>
begin
end;

-- checks

invariant "wqe accepted only after the clear"
  clearing -> intake_count = 0 & issue_count = 0;

invariant "in-flight never negative"
  !clearing ->
    forall s: slot_t do forall p: path_t do
      bank[s][p].acked <= bank[s][p].sent
    end end;

invariant "drained path has acked equal to sent"
  quiet() ->
    forall s: slot_t do forall p: path_t do
      bank[s][p].acked = bank[s][p].sent
    end end;

-- a segment that finds every enabled path of its slot recycling waits for
-- these drains alone
invariant "every recycling path is draining"
  !clearing ->
    forall s: slot_t do forall p: path_t do
      mark[s][p] ->
        outstanding[s][p][1] + outstanding[s][p][MAX_UNITS] > 0
        | feedback_queue[s][p].valid | pending[s][p] | path_in_selection(s, p)
        | (peer = P_LOST & s = REASSIGN_SLOT)
    end end;

-- scenarios that the runs must reach

cover "segment waits for a drain"
  REVISION = 0
  | (intake_count > 0 & !clearing & any_enabled(intake[0].slot)
     & !any_eligible(intake[0].slot));

cover "another slot waits behind a drain"
  REVISION = 0
  | (intake_count = 2 & !clearing & any_enabled(intake[0].slot)
     & !any_eligible(intake[0].slot) & intake[1].slot != intake[0].slot);

cover "recycle pending for a segment in selection"
  REVISION = 0 | any_pending();

cover "path recycled"
  REVISION = 0
  | (!clearing & exists s: slot_t do exists p: path_t do
       context_b[s].offset[p] >= 2 end end);

cover "recycling path reassigned"
  REVISION = 0
  | (request.valid & host = H_REASSIGN_HIGH & mark[REASSIGN_SLOT][0]);

cover "two segments of one slot in selection"
  issue_count = 2 & issued[0].slot = issued[1].slot;

cover "table access waits for a segment"
  request.valid & issue_count > 0;
