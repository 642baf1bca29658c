-- slot protocol of one tree, message level

const
  CHILDREN: 2;
  OPS: 3;
  FIRST_EPOCH_OPS: 2;
  SLOTS: 2;
  WINDOW: 8;
  MAX_SEQ: 24;
  INGRESS_DEPTH: 1;
  QUEUE_DEPTH: 2;
  RSP_DEPTH: 2;
  TIMEOUTS: 1;
  ABORTS: 1;

  -- the first epoch's two sequences share one slot, as with another tree's operation
  COLLIDE: false;

  -- protocol rules, each can be turned off to show that it matters
  FLOP_COPY: true;
  COMMIT_WAITS: true;
  DROP_RELEASES: true;
  ABORT_GRANT: true;
  EPOCH_SKIP: true;
  SCANNER: true;

type
  child_t: 0..CHILDREN-1;
  op_t: 0..OPS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..MAX_SEQ;
  epoch_t: 0..1;
  window_t: array [0..WINDOW-1] of boolean;

  kind_t: enum { ACK, DUP, LATE, NACK_BUSY, NACK_EPOCH, ABORT, DISPATCH };

  contribution_t: record
    op: op_t;
    child: child_t;
  end;

  -- op is not carried by the hardware record and is read only by assertions
  record_t: record
    kind: kind_t;
    child: child_t;
    seq: seq_t;
    op: op_t;
  end;

  ingress_t: record
    count: 0..INGRESS_DEPTH;
    entry: array [0..INGRESS_DEPTH-1] of contribution_t;
  end;

  queue_entry_t: record
    release: boolean;
    op: op_t;
    child: child_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  end;

  slice_rsp_t: record
    count: 0..RSP_DEPTH;
    entry: array [0..RSP_DEPTH-1] of record_t;
  end;

  slot_state_t: enum { FREE, ACTIVE, DONE };

  slot_rec_t: record
    state: slot_state_t;
    seq: seq_t;
    epoch: epoch_t;
    arrival: array [child_t] of boolean;
    op: op_t;
  end;

  result_phase_t: enum { IDLE, BUS, READ };

  result_t: record
    phase: result_phase_t;
    op: op_t;
    snap_epoch: epoch_t;
    snap_mark: seq_t;
    snap_window: window_t;
  end;

  te_state_t: enum { OFF, NEED, WAIT, GOT };

var
  -- tree-table entry as lookups see it
  table_epoch: epoch_t;
  table_mark: seq_t;
  table_window: window_t;

  epoch_changed: boolean;
  new_seq: seq_t;

  ingress: array [child_t] of ingress_t;
  release_pending: array [slot_t] of boolean;

  queue: array [slot_t] of queue_t;
  slot: array [slot_t] of slot_rec_t;
  slice_rsp: array [slot_t] of slice_rsp_t;
  result: array [slot_t] of result_t;

  engine: array [op_t] of array [child_t] of te_state_t;

  completed: array [op_t] of boolean;
  applied: array [op_t] of boolean;

  -- bounds on the nondeterminism of timers
  timeouts_left: 0..TIMEOUTS;
  aborts_left: 0..ABORTS;

-- operation identity

function seq_of(o: op_t): seq_t;
begin
  if o < FIRST_EPOCH_OPS then
    return o + 1;
  end;
  return new_seq;
end;

function epoch_of(o: op_t): epoch_t;
begin
  if o < FIRST_EPOCH_OPS then
    return 0;
  end;
  return 1;
end;

function slot_of(s: seq_t): slot_t;
begin
  if COLLIDE & s <= FIRST_EPOCH_OPS then
    return 0;
  end;
  return s % SLOTS;
end;

function is_current(o: op_t): boolean;
begin
  return epoch_of(o) = table_epoch & (epoch_changed | o < FIRST_EPOCH_OPS);
end;

function covered(s: seq_t): boolean;
begin
  if s <= table_mark then
    return true;
  end;
  if s - table_mark > WINDOW then
    return false;
  end;
  return table_window[s - table_mark - 1];
end;

-- head lookup

function head_verdict(o: op_t): kind_t;
var s: seq_t;
begin
  s := seq_of(o);
  if epoch_of(o) != table_epoch then
    return NACK_EPOCH;
  end;
  if covered(s) then
    return LATE;
  end;
  if s - table_mark > WINDOW then
    return NACK_BUSY;
  end;
  return DISPATCH;
end;

function reserved(i: slot_t): 0..QUEUE_DEPTH+RSP_DEPTH+1;
var n: 0..QUEUE_DEPTH+RSP_DEPTH+1;
begin
  n := slice_rsp[i].count;
  for k := 0 to QUEUE_DEPTH-1 do
    if k < queue[i].count then
      if !queue[i].entry[k].release then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function may_dispatch(i: slot_t): boolean;
begin
  return queue[i].count < QUEUE_DEPTH & reserved(i) < RSP_DEPTH & !release_pending[i];
end;

-- fifo helpers

procedure push_slice_rsp(i: slot_t; k: kind_t; c: child_t; s: seq_t; o: op_t);
begin
  assert slice_rsp[i].count < RSP_DEPTH "response fifo overflow";
  slice_rsp[i].entry[slice_rsp[i].count].kind := k;
  slice_rsp[i].entry[slice_rsp[i].count].child := c;
  slice_rsp[i].entry[slice_rsp[i].count].seq := s;
  slice_rsp[i].entry[slice_rsp[i].count].op := o;
  slice_rsp[i].count := slice_rsp[i].count + 1;
end;

procedure pop_queue(i: slot_t);
begin
  for k := 0 to QUEUE_DEPTH-2 do
    queue[i].entry[k] := queue[i].entry[k+1];
  end;
  undefine queue[i].entry[QUEUE_DEPTH-1];
  queue[i].count := queue[i].count - 1;
end;

procedure push_queue(i: slot_t; r: boolean; o: op_t; c: child_t);
begin
  assert queue[i].count < QUEUE_DEPTH "slice queue overflow";
  queue[i].entry[queue[i].count].release := r;
  if !r then
    queue[i].entry[queue[i].count].op := o;
    queue[i].entry[queue[i].count].child := c;
  end;
  queue[i].count := queue[i].count + 1;
end;

procedure check_late(o: op_t);
begin
  assert completed[o] "LATE for a sequence that has not completed in its epoch";
end;

-- transport engine

procedure engine_receive(r: record_t);
var found: boolean;
    o: op_t;
begin
  found := false;
  for k: op_t do
    if engine[k][0] != OFF & seq_of(k) = r.seq then
      found := true;
      o := k;
    end;
  end;

  -- a record of an earlier epoch is discarded by its sequence
  if !found then
    assert epoch_of(r.op) != table_epoch | !epoch_changed "record for an unknown sequence";
    return;
  end;

  if r.kind = ABORT then
    assert r.op = o "abort record taken for another operation";
    for c: child_t do
      engine[o][c] := NEED;
    end;
    return;
  end;

  if engine[o][r.child] != WAIT then
    return;
  end;

  switch r.kind
  case ACK, DUP, LATE:
    assert r.op = o "response taken for another operation";
    engine[o][r.child] := GOT;
  case NACK_BUSY, NACK_EPOCH:
    engine[o][r.child] := NEED;
  else
    error "unexpected record kind";
  end;
end;

startstate
begin
  table_epoch := 0;
  table_mark := 0;
  for k := 0 to WINDOW-1 do
    table_window[k] := false;
  end;
  epoch_changed := false;
  undefine new_seq;

  for c: child_t do
    ingress[c].count := 0;
    undefine ingress[c].entry;
  end;

  for i: slot_t do
    release_pending[i] := false;
    queue[i].count := 0;
    undefine queue[i].entry;
    slot[i].state := FREE;
    undefine slot[i].seq;
    undefine slot[i].epoch;
    undefine slot[i].arrival;
    undefine slot[i].op;
    slice_rsp[i].count := 0;
    undefine slice_rsp[i].entry;
    result[i].phase := IDLE;
    undefine result[i].op;
    undefine result[i].snap_epoch;
    undefine result[i].snap_mark;
    undefine result[i].snap_window;
  end;

  for o: op_t do
    for c: child_t do
      if o < FIRST_EPOCH_OPS then
        engine[o][c] := NEED;
      else
        engine[o][c] := OFF;
      end;
    end;
    completed[o] := false;
    applied[o] := false;
  end;
  timeouts_left := TIMEOUTS;
  aborts_left := ABORTS;
end;

-- transport engine sends, first try or retry after a NACK
ruleset o: op_t; c: child_t do
  rule "engine send"
    engine[o][c] = NEED & ingress[c].count < INGRESS_DEPTH
  ==>
  begin
    ingress[c].entry[ingress[c].count].op := o;
    ingress[c].entry[ingress[c].count].child := c;
    ingress[c].count := ingress[c].count + 1;
    engine[o][c] := WAIT;
  end;

  rule "engine timeout retry"
    engine[o][c] = WAIT & ingress[c].count < INGRESS_DEPTH & timeouts_left > 0
  ==>
  begin
    timeouts_left := timeouts_left - 1;
    ingress[c].entry[ingress[c].count].op := o;
    ingress[c].entry[ingress[c].count].child := c;
    ingress[c].count := ingress[c].count + 1;
  end;
end;

-- head lookup and dispatch, one port at a time
ruleset p: child_t do
  rule "head lookup"
    ingress[p].count > 0 &
    (head_verdict(ingress[p].entry[0].op) != DISPATCH |
     may_dispatch(slot_of(seq_of(ingress[p].entry[0].op))))
  ==>
  var o: op_t;
      c: child_t;
      v: kind_t;
      r: record_t;
      k: 0..INGRESS_DEPTH;
  begin
    o := ingress[p].entry[0].op;
    c := ingress[p].entry[0].child;
    v := head_verdict(o);
    k := 0;
    while k < INGRESS_DEPTH-1 do
      ingress[p].entry[k] := ingress[p].entry[k+1];
      k := k + 1;
    end;
    undefine ingress[p].entry[INGRESS_DEPTH-1];
    ingress[p].count := ingress[p].count - 1;

    if v = DISPATCH then
      push_queue(slot_of(seq_of(o)), false, o, c);
    else
      cover "head answers late" v = LATE;
      cover "head answers a stale epoch" v = NACK_EPOCH;
      if v = LATE then
        check_late(o);
      end;
      r.kind := v;
      r.child := c;
      r.seq := seq_of(o);
      r.op := o;
      engine_receive(r);
    end;
  end;
end;

ruleset i: slot_t do
  -- slice decision on the head of its queue
  rule "slice contribution"
    queue[i].count > 0 & !queue[i].entry[0].release
  ==>
  var o: op_t;
      c: child_t;
      s: seq_t;
      e: epoch_t;
      full: boolean;
  begin
    o := queue[i].entry[0].op;
    c := queue[i].entry[0].child;
    s := seq_of(o);
    e := epoch_of(o);
    pop_queue(i);

    switch slot[i].state
    case FREE:
      assert !completed[o] "phantom operation allocated";
      slot[i].state := ACTIVE;
      slot[i].seq := s;
      slot[i].epoch := e;
      slot[i].op := o;
      for k: child_t do
        slot[i].arrival[k] := (k = c);
      end;
      push_slice_rsp(i, ACK, c, s, o);

    case ACTIVE:
      if slot[i].seq = s & slot[i].epoch = e then
        assert slot[i].op = o "slot holds another operation";
        if slot[i].arrival[c] then
          cover "duplicate" true;
          push_slice_rsp(i, DUP, c, s, o);
        else
          slot[i].arrival[c] := true;
          push_slice_rsp(i, ACK, c, s, o);
          full := true;
          for k: child_t do
            full := full & slot[i].arrival[k];
          end;
          if full then
            assert !completed[o] "operation completed twice";
            assert result[i].phase = IDLE "result fifo overflow";
            completed[o] := true;
            slot[i].state := DONE;
            undefine slot[i].arrival;
            result[i].phase := BUS;
            result[i].op := o;
          end;
        end;
      else
        cover "slot answers busy" true;
        push_slice_rsp(i, NACK_BUSY, c, s, o);
      end;

    case DONE:
      if slot[i].seq = s then
        cover "done slot answers late" true;
        check_late(o);
        push_slice_rsp(i, LATE, c, s, o);
      else
        push_slice_rsp(i, NACK_BUSY, c, s, o);
      end;
    end;
  end;

  rule "slice release"
    queue[i].count > 0 & queue[i].entry[0].release
  ==>
  begin
    assert slot[i].state = DONE "release of a slot that is not done";
    pop_queue(i);
    slot[i].state := FREE;
    undefine slot[i].seq;
    undefine slot[i].epoch;
    undefine slot[i].op;
  end;

  -- the grant is taken in the cycle of the abort, and the scanner may abort any
  -- number of stale slots but only one current operation
  rule "scanner abort"
    SCANNER & slot[i].state = ACTIVE & (!ABORT_GRANT | reserved(i) < RSP_DEPTH) &
    (slot[i].epoch != table_epoch | aborts_left > 0)
  ==>
  begin
    if slot[i].epoch = table_epoch then
      aborts_left := aborts_left - 1;
    end;
    push_slice_rsp(i, ABORT, 0, slot[i].seq, slot[i].op);
    slot[i].state := FREE;
    undefine slot[i].seq;
    undefine slot[i].epoch;
    undefine slot[i].arrival;
    undefine slot[i].op;
  end;

  rule "slice response to engine"
    slice_rsp[i].count > 0
  ==>
  var r: record_t;
  begin
    r := slice_rsp[i].entry[0];
    for k := 0 to RSP_DEPTH-2 do
      slice_rsp[i].entry[k] := slice_rsp[i].entry[k+1];
    end;
    undefine slice_rsp[i].entry[RSP_DEPTH-1];
    slice_rsp[i].count := slice_rsp[i].count - 1;
    engine_receive(r);
  end;

  -- mark update, read of the entry
  rule "update read"
    result[i].phase = BUS &
    (!FLOP_COPY | !exists j: slot_t do result[j].phase = READ endexists)
  ==>
  begin
    result[i].phase := READ;
    result[i].snap_epoch := table_epoch;
    result[i].snap_mark := table_mark;
    result[i].snap_window := table_window;
  end;

  -- mark update, write of both copies, release dated here
  rule "update write"
    result[i].phase = READ
  ==>
  var s: seq_t;
      m: seq_t;
      w: window_t;
      o: op_t;
  begin
    o := result[i].op;
    s := seq_of(o);
    if result[i].snap_epoch = epoch_of(o) then
      m := result[i].snap_mark;
      w := result[i].snap_window;
      assert s > m & s - m <= WINDOW "result outside the window";
      assert !w[s - m - 1] "result applied twice";
      cover "result reaches the head out of order" s > m + 1;
      w[s - m - 1] := true;
      while w[0] do
        m := m + 1;
        for k := 0 to WINDOW-2 do
          w[k] := w[k+1];
        end;
        w[WINDOW-1] := false;
      end;
      assert m >= table_mark "mark moved backwards";
      table_mark := m;
      table_window := w;
      applied[o] := true;
      release_pending[i] := true;
    else
      cover "update dropped" true;
      release_pending[i] := DROP_RELEASES;
    end;
    result[i].phase := IDLE;
    undefine result[i].op;
    undefine result[i].snap_epoch;
    undefine result[i].snap_mark;
    undefine result[i].snap_window;
  end;

  -- release through the oldest-first dispatch
  rule "release dispatch"
    release_pending[i] & queue[i].count < QUEUE_DEPTH
  ==>
  begin
    push_queue(i, true, 0, 0);
    release_pending[i] := false;
  end;
end;

-- software epoch change by one staged commit
rule "epoch change"
  !epoch_changed &
  (!COMMIT_WAITS | !exists j: slot_t do result[j].phase = READ endexists)
==>
var m: seq_t;
begin
  if EPOCH_SKIP then
    m := table_mark + WINDOW;
  else
    m := table_mark;
  end;
  assert m >= table_mark "mark moved backwards";
  table_epoch := 1;
  table_mark := m;
  for k := 0 to WINDOW-1 do
    table_window[k] := false;
  end;
  epoch_changed := true;
  new_seq := m + 1;
  for o: op_t do
    for c: child_t do
      if o < FIRST_EPOCH_OPS then
        engine[o][c] := OFF;
      else
        engine[o][c] := NEED;
      end;
    end;
  end;
end;

-- order
invariant "applied results stay covered by the mark"
  forall o: op_t do
    (applied[o] & epoch_of(o) = table_epoch) -> covered(seq_of(o))
  endforall;

invariant "the mark covers only completed sequences"
  forall o: op_t do
    (is_current(o) & covered(seq_of(o))) -> completed[o]
  endforall;

-- ownership
invariant "one operation per slot"
  forall i: slot_t do
    slot[i].state != FREE -> slot_of(slot[i].seq) = i
  endforall;

cover "current operation aborted" aborts_left = 0 | !SCANNER;

-- progress: every current operation completes and every slot is freed
liveness "operations complete and slots drain"
  (forall o: op_t do
     is_current(o) -> (completed[o] & forall c: child_t do engine[o][c] = GOT endforall)
   endforall) &
  (forall i: slot_t do slot[i].state = FREE & queue[i].count = 0 endforall);
