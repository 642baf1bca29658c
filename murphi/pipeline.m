-- head dispatch and one slice, cycle by cycle

const
  -- the first two sequences hash to one slot
  COLLIDE: true;

  -- a third operation in a slot of its own, so that two results can be held at once
  THIRD: false;

  -- a result fifo of two, as in the slice, which needs the third operation to fill
  DEEP_RESULT: false;

  -- a fourth operation in a slot of its own, so that two completions can follow a hold; each
  -- port then sends the operations in order, to keep the run under five minutes
  FOURTH: false;

  SHORT_QUEUE: false;

  OPS: THIRD ? (FOURTH ? 4 : 3) : 2;
  CHILDREN: 2;
  SLOTS: THIRD & !COLLIDE ? OPS : 2;
  QUEUE_DEPTH: SHORT_QUEUE ? 2 : 6;
  RESULT_DEPTH: DEEP_RESULT ? 2 : 1;
  RETRIES: THIRD ? 0 : 1;
  ABORTS: THIRD ? 0 : 1;

  -- stalls, bypasses and ordering, each can be turned off to show that it matters
  INTERLOCK: true;
  SHADOW_INTERLOCK: true;
  BYPASS_LANE: true;
  BYPASS_WRITE: true;
  BYPASS_AFTER_WRITE: true;
  BYPASS_TABLE: true;
  BYPASS_TABLE_AFTER: true;
  RELEASE_LAST: true;
  RELEASE_AT_WRITE: true;
  HELD_CLEAR_AT_ISSUE: true;
  HOLD_BEHIND_HELD: true;
  HELD_RECENT: true;

  -- the queue pops its oldest entry whose slot differs from the last pop, and the shadow
  -- predicts it; false pops the head entry alone, and POP_OLDEST false the youngest such entry
  POP_PASSES: true;
  SHADOW_POP_PASSES: true;
  POP_OLDEST: true;

  -- completions pass held results, at most HELD_PASS_LIMIT between two re-reads; false holds
  -- every completion behind a held result
  HELD_PASSES: true;
  HELD_LIMIT: true;
  REREAD_ROOM_AT_WRITE: true;
  HELD_PASS_LIMIT: 1;

  -- the environment may place a gap, a cycle in which the queue and its shadow pop nothing, and
  -- a release may take the room left by the ports of its cycle; SHADOW_GAP false leaves the gap
  -- out of the shadow
  GAPS: true;
  SHADOW_GAP: true;
  RELEASE_YIELDS: true;

type
  op_t: 0..OPS-1;
  child_t: 0..CHILDREN-1;
  slot_t: 0..SLOTS-1;
  input_t: 0..OPS;
  count_t: 0..QUEUE_DEPTH+3;
  index_t: 0..QUEUE_DEPTH;

  -- acceptance order of the contributions to one slot
  stamp_t: 0..OPS*CHILDREN+RETRIES;

  -- children added, in order: none, 0, 1, 0 then 1, 1 then 0
  list_t: 0..4;

  value_t: record
    op: op_t;
    list: list_t;
  end;

  word_t: record
    op: op_t;
    arrival: array [child_t] of boolean;
  end;

  entry_t: record
    release: boolean;
    slot: slot_t;
    op: op_t;
    child: child_t;
    stamp: stamp_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of entry_t;
    popped: boolean;
    last: slot_t;
  end;

  read_kind_t: enum { NONE, CONTRIBUTION, RELEASE, SCAN, REREAD };

  read_t: record
    kind: read_kind_t;
    slot: slot_t;
    op: op_t;
    child: child_t;
    word: word_t;
    value: value_t;
  end;

  -- decision register and the two add stages; expected is read only by assertions
  lane_t: record
    valid: boolean;
    slot: slot_t;
    reread: boolean;
    first: boolean;
    child: child_t;
    value: value_t;
    complete: boolean;
    expected: value_t;
  end;

  table_write_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
  end;

  slot_state_t: enum { FREE, ACTIVE, DONE };

  beat_t: record
    valid: boolean;
    op: op_t;
    stamp: stamp_t;
  end;

  release_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  -- head
  lookup: array [child_t] of beat_t;
  port1_older: boolean;
  launch: array [child_t] of beat_t;
  launch_release: release_t;
  pending: array [0..SLOTS-1] of release_t;
  merge: beat_t;
  covered: array [op_t] of boolean;
  shadow: queue_t;
  gap_launch: boolean;

  -- slice
  queue: queue_t;
  read: read_t;
  decision: lane_t;
  table_write: table_write_t;
  table_after: table_write_t;
  align: lane_t;
  sum: lane_t;
  sum_after: lane_t;
  state: array [slot_t] of slot_state_t;
  table: array [slot_t] of word_t;
  accumulator: array [slot_t] of value_t;
  result_count: 0..RESULT_DEPTH;
  result: array [0..RESULT_DEPTH-1] of value_t;
  held: array [slot_t] of boolean;
  held_any: boolean;
  held_recent: boolean;
  held_first: slot_t;
  reread_pointer: slot_t;
  held_passed: 0..HELD_PASS_LIMIT;

  -- checks and bounds
  sent: array [op_t] of array [child_t] of boolean;
  retries_left: 0..RETRIES;
  aborts_left: 0..ABORTS;
  completed: array [op_t] of boolean;
  owner_valid: array [slot_t] of boolean;
  owner: array [slot_t] of op_t;
  applied: array [slot_t] of value_t;
  accepted: array [slot_t] of stamp_t;
  passed_held: 0..HELD_PASS_LIMIT+1;

function slot_of(o: op_t): slot_t;
begin
  if o = 0 | (o = 1 & COLLIDE) then
    return 0;
  end;
  if o < SLOTS then
    return o;
  end;
  return SLOTS-1;
end;

-- the first held slot at or after start, else the lowest
function next_held(start: slot_t): slot_t;
begin
  for s: slot_t do
    if held[s] & s >= start then
      return s;
    end;
  end;
  for s: slot_t do
    if held[s] then
      return s;
    end;
  end;
  error "no held slot";
end;

function any_held(): boolean;
begin
  return exists s: slot_t do held[s] endexists;
end;

-- an add stage that writes the accumulator, and so may serve a bypass
function writes(l: lane_t): boolean;
begin
  return l.valid & !l.reread;
end;

function rereads(l: lane_t): boolean;
begin
  return l.valid & l.reread;
end;

function append(l: list_t; c: child_t): list_t;
begin
  if l = 0 then
    return 1 + c;
  end;
  assert (l = 1 & c = 1) | (l = 2 & c = 0) "contribution applied twice";
  if l = 1 then
    return 3;
  end;
  return 4;
end;

function full(l: list_t): boolean;
begin
  return l >= 3;
end;

-- the entry that pops in this cycle, QUEUE_DEPTH for none
function queue_pick(q: queue_t; interlock: boolean; passes: boolean; gapped: boolean): index_t;
var pick: index_t;
begin
  pick := QUEUE_DEPTH;
  if gapped then
    return pick;
  end;
  for k := 0 to QUEUE_DEPTH-1 do
    if k < q.count & (k = 0 | passes) & (pick = QUEUE_DEPTH | !POP_OLDEST) then
      if !(interlock & q.popped & q.entry[k].slot = q.last) then
        pick := k;
      end;
    end;
  end;
  return pick;
end;

function queue_pops(q: queue_t; interlock: boolean; passes: boolean; gapped: boolean): boolean;
begin
  return queue_pick(q, interlock, passes, gapped) < QUEUE_DEPTH;
end;

procedure queue_pop(var q: queue_t; pick: index_t);
begin
  for k := 0 to QUEUE_DEPTH-2 do
    if k >= pick then
      q.entry[k] := q.entry[k+1];
    end;
  end;
  undefine q.entry[QUEUE_DEPTH-1];
  q.count := q.count - 1;
end;

procedure queue_push(var q: queue_t; r: boolean; s: slot_t; o: op_t; c: child_t; t: stamp_t);
begin
  assert q.count < QUEUE_DEPTH "slice queue overflow";
  q.entry[q.count].release := r;
  q.entry[q.count].slot := s;
  if !r then
    q.entry[q.count].op := o;
    q.entry[q.count].child := c;
    q.entry[q.count].stamp := t;
  end;
  q.count := q.count + 1;
end;

-- one clock edge of a queue, from the launch registers
procedure queue_clock(var q: queue_t; interlock: boolean; passes: boolean; gapped: boolean);
var pick: index_t;
var pop: boolean;
begin
  pick := queue_pick(q, interlock, passes, gapped);
  pop := pick < QUEUE_DEPTH;
  if pop then
    q.last := q.entry[pick].slot;
    queue_pop(q, pick);
  else
    undefine q.last;
  end;
  q.popped := pop;

  if launch_release.valid & !RELEASE_LAST then
    queue_push(q, true, launch_release.slot, 0, 0, 0);
  end;
  for p: child_t do
    if launch[p].valid then
      queue_push(q, false, slot_of(launch[p].op), launch[p].op, p, launch[p].stamp);
    end;
  end;
  if launch_release.valid & RELEASE_LAST then
    queue_push(q, true, launch_release.slot, 0, 0, 0);
  end;
end;

-- free entries that the shadow predicts for the writes of the next cycle, whose gap the head
-- has already decided
function shadow_room(gap_next: boolean): count_t;
var q: queue_t;
begin
  q := shadow;
  queue_clock(q, SHADOW_INTERLOCK, SHADOW_POP_PASSES, SHADOW_GAP & gap_launch);
  if queue_pops(q, SHADOW_INTERLOCK, SHADOW_POP_PASSES, SHADOW_GAP & gap_next) then
    return QUEUE_DEPTH - q.count + 1;
  end;
  return QUEUE_DEPTH - q.count;
end;

procedure clear_lane(var l: lane_t);
begin
  undefine l;
  l.valid := false;
end;

startstate
begin
  for p: child_t do
    lookup[p].valid := false;
    undefine lookup[p].op;
    launch[p].valid := false;
    undefine launch[p].op;
  end;
  port1_older := false;
  gap_launch := false;
  launch_release.valid := false;
  undefine launch_release.slot;
  for k := 0 to SLOTS-1 do
    pending[k].valid := false;
    undefine pending[k].slot;
  end;
  merge.valid := false;
  undefine merge.op;

  undefine shadow;
  shadow.count := 0;
  shadow.popped := false;
  undefine queue;
  queue.count := 0;
  queue.popped := false;

  undefine read;
  read.kind := NONE;
  clear_lane(decision);
  clear_lane(align);
  clear_lane(sum);
  clear_lane(sum_after);
  undefine table_write;
  table_write.valid := false;
  undefine table_after;
  table_after.valid := false;

  for s: slot_t do
    state[s] := FREE;
    table[s].op := 0;
    for c: child_t do
      table[s].arrival[c] := false;
    end;
    accumulator[s].op := 0;
    accumulator[s].list := 0;
    held[s] := false;
    owner_valid[s] := false;
    undefine owner[s];
    undefine applied[s];
    accepted[s] := 0;
  end;
  held_any := false;
  held_recent := false;
  undefine held_first;
  reread_pointer := 0;
  held_passed := 0;
  passed_held := 0;
  result_count := 0;
  undefine result;

  for o: op_t do
    covered[o] := false;
    completed[o] := false;
    for c: child_t do
      sent[o][c] := false;
    end;
  end;
  retries_left := RETRIES;
  aborts_left := ABORTS;
end;

ruleset in0: input_t; in1: input_t; take: boolean; scan: 0..SLOTS; gap: boolean; yields: boolean do
  rule "cycle"
    (GAPS | !gap) & (RELEASE_YIELDS | !yields) &
    (in0 = 0 | !sent[in0-1][0] | retries_left > 0) &
    (in1 = 0 | !sent[in1-1][1] | retries_left > 0) &
    (in0 = 0 | in1 = 0 | !sent[in0-1][0] | !sent[in1-1][1] | retries_left > 1) &
    (scan = 0 | (aborts_left > 0 & state[scan-1] = ACTIVE)) &
    (!take | result_count > 0) &
    (!FOURTH | ((in0 <= 1 | sent[in0-2][0]) & (in1 <= 1 | sent[in1-2][1])))
  ==>
  var
    pop: boolean;
    pick: index_t;
    e: entry_t;
    next_read: read_t;
    next_decision: lane_t;
    next_table_write: table_write_t;
    next_align: lane_t;
    word: word_t;
    value: value_t;
    lane_in: value_t;
    holding: boolean;
    results_held: boolean;
    completion: boolean;
    enters: boolean;
    reserved: 0..RESULT_DEPTH+4;
    room_at_write: 0..1;
    reread_issue: boolean;
    held_set: boolean;
    next_held_any: boolean;
    next_held_first: slot_t;
    full_set: boolean;
    fifo_count: 0..RESULT_DEPTH;
    taken: value_t;
    next_merge: beat_t;
    new_release: release_t;
    next_launch: array [child_t] of beat_t;
    next_launch_release: release_t;
    stays: array [child_t] of boolean;
    room: count_t;
    p: child_t;
    in: array [child_t] of input_t;
    k: 0..RESULT_DEPTH;
    busy: boolean;
    late: boolean;
    aborted: boolean;
    head_late: boolean;
    release_waited: boolean;
  begin
    busy := false;
    late := false;
    aborted := false;
    head_late := false;

    -- held flags as the registers sample them, before this cycle's changes
    next_held_any := any_held();
    if next_held_any then
      next_held_first := next_held(reread_pointer);
    else
      undefine next_held_first;
    end;

    -- held_any lags the flags by a cycle, and held_recent covers that cycle
    results_held := held_any | (HELD_RECENT & held_recent);
    holding := results_held | read.kind = REREAD | rereads(decision) | rereads(align);
    completion := sum.valid & !sum.reread & sum.complete;

    -- fifo room held for the results on their way; a completion at the write stage takes
    -- room in the cycle, so a re-read issued beside it counts it
    reserved := result_count +
                (read.kind = REREAD ? 1 : 0) +
                (rereads(decision) ? 1 : 0) +
                (rereads(align) ? 1 : 0) +
                (rereads(sum) ? 1 : 0);
    room_at_write := (HELD_PASSES & REREAD_ROOM_AT_WRITE & completion) ? 1 : 0;

    -- queue stage: pop, or use the empty cycle for a re-read or a scan
    undefine next_read;
    next_read.kind := NONE;
    pick := queue_pick(queue, INTERLOCK, POP_PASSES, gap_launch);
    pop := pick < QUEUE_DEPTH;
    cover "gap holds a pop" (gap_launch & queue_pops(queue, INTERLOCK, POP_PASSES, false)) | !GAPS;
    cover "interlock bubble" queue.count > 0 & !pop;
    cover "pop passes the head entry" (pop & pick > 0) | !POP_PASSES | (COLLIDE & !THIRD);
    cover "queue holds four" queue.count >= 4 | SHORT_QUEUE;
    cover "queue full" queue.count = QUEUE_DEPTH | !SHORT_QUEUE;
    reread_issue := !pop & held_any & read.kind != REREAD & reserved + room_at_write < RESULT_DEPTH;
    cover "re-read passes a lower held slot"
      (reread_issue & exists s: slot_t do held[s] & s < held_first endexists) |
      !THIRD | COLLIDE | DEEP_RESULT | FOURTH;
    if pop then
      e := queue.entry[pick];
      if !e.release then
        assert forall k: 0..QUEUE_DEPTH-1 do
                 (k < queue.count & k != pick & !queue.entry[k].release &
                  queue.entry[k].slot = e.slot) -> queue.entry[k].stamp > e.stamp
               endforall &
               forall c: child_t do
                 (launch[c].valid & slot_of(launch[c].op) = e.slot) -> launch[c].stamp > e.stamp
               endforall &
               forall c: child_t do
                 (lookup[c].valid & slot_of(lookup[c].op) = e.slot) -> lookup[c].stamp > e.stamp
               endforall
          "decisions on a slot out of acceptance order";
      end;
      next_read.slot := e.slot;
      if e.release then
        next_read.kind := RELEASE;
      else
        next_read.kind := CONTRIBUTION;
        next_read.op := e.op;
        next_read.child := e.child;
      end;
    elsif reread_issue then
      next_read.kind := REREAD;
      next_read.slot := held_first;
      if HELD_CLEAR_AT_ISSUE then
        held[held_first] := false;
      end;
    elsif scan > 0 & read.kind != SCAN then
      next_read.kind := SCAN;
      next_read.slot := scan - 1;
    end;

    -- read during write returns the old word
    if next_read.kind = CONTRIBUTION | next_read.kind = REREAD then
      next_read.word := table[next_read.slot];
      next_read.value := accumulator[next_read.slot];
    end;

    -- read stage: bypasses and the decision
    clear_lane(next_decision);
    undefine next_table_write;
    next_table_write.valid := false;
    if read.kind = CONTRIBUTION | read.kind = REREAD then
      word := read.word;
      if BYPASS_TABLE_AFTER & table_after.valid & table_after.slot = read.slot then
        cover "table bypass after the write" true;
        word := table_after.word;
      end;
      if BYPASS_TABLE & table_write.valid & table_write.slot = read.slot then
        word := table_write.word;
      end;
      value := read.value;
      if BYPASS_AFTER_WRITE & writes(sum_after) & sum_after.slot = read.slot then
        cover "accumulator bypass after the write" state[read.slot] = ACTIVE;
        value := sum_after.value;
      end;
      if BYPASS_WRITE & writes(sum) & sum.slot = read.slot then
        cover "accumulator bypass from the write stage" state[read.slot] = ACTIVE;
        value := sum.value;
      end;
    end;

    switch read.kind
    case CONTRIBUTION:
      switch state[read.slot]
      case FREE:
        assert !completed[read.op] "phantom operation allocated";
        state[read.slot] := ACTIVE;
        owner_valid[read.slot] := true;
        owner[read.slot] := read.op;
        applied[read.slot].op := read.op;
        applied[read.slot].list := append(0, read.child);
        next_table_write.valid := true;
        next_table_write.slot := read.slot;
        next_table_write.word.op := read.op;
        for c: child_t do
          next_table_write.word.arrival[c] := (c = read.child);
        end;
        next_decision.valid := true;
        next_decision.slot := read.slot;
        next_decision.reread := false;
        next_decision.first := true;
        next_decision.child := read.child;
        next_decision.complete := false;
        next_decision.expected := applied[read.slot];

      case ACTIVE:
        if word.op = read.op then
          assert owner[read.slot] = read.op "contribution matched another operation";
          if !word.arrival[read.child] then
            applied[read.slot].list := append(applied[read.slot].list, read.child);
            next_table_write.valid := true;
            next_table_write.slot := read.slot;
            next_table_write.word := word;
            next_table_write.word.arrival[read.child] := true;
            full_set := true;
            for c: child_t do
              full_set := full_set & next_table_write.word.arrival[c];
            end;
            next_decision.valid := true;
            next_decision.slot := read.slot;
            next_decision.reread := false;
            next_decision.first := false;
            next_decision.child := read.child;
            next_decision.value := value;
            next_decision.complete := full_set;
            next_decision.expected := applied[read.slot];
            if full_set then
              assert !completed[read.op] "operation completed twice";
              completed[read.op] := true;
              state[read.slot] := DONE;
            end;
          end;
        else
          busy := true;
          assert owner[read.slot] != read.op "own contribution answered busy";
        end;

      case DONE:
        if word.op = read.op then
          late := true;
          assert completed[read.op] "LATE for an operation that has not completed";
        end;
      end;

    case REREAD:
      -- the result passes the lanes as a first contribution, with the done slot's fields
      assert state[read.slot] = DONE "re-read of a slot that is not done";
      assert word.op = owner[read.slot] "re-read word of another operation";
      if !HELD_CLEAR_AT_ISSUE then
        held[read.slot] := false;
      end;
      next_decision.valid := true;
      next_decision.slot := read.slot;
      next_decision.reread := true;
      next_decision.first := true;
      next_decision.value := value;
      next_decision.complete := false;
      next_decision.expected := applied[read.slot];

    case RELEASE:
      assert state[read.slot] = DONE "release of a slot that is not done";
      assert !held[read.slot] "release of a slot whose result is held";
      state[read.slot] := FREE;
      owner_valid[read.slot] := false;
      undefine owner[read.slot];
      undefine applied[read.slot];

    case SCAN:
      if state[read.slot] = ACTIVE then
        aborted := true;
        aborts_left := aborts_left - 1;
        state[read.slot] := FREE;
        owner_valid[read.slot] := false;
        undefine owner[read.slot];
        undefine applied[read.slot];
      end;
    else
    end;

    -- each configuration reaches only some of these
    cover "done slot answers late" late | RETRIES = 0;
    cover "scanner abort" aborted | ABORTS = 0;
    cover "slot answers busy" busy | !COLLIDE;
    cover "held result re-read" read.kind = REREAD | COLLIDE;

    -- decision register: first add stage and the table write
    clear_lane(next_align);
    if decision.valid then
      next_align := decision;
      if decision.first & !decision.reread then
        next_align.value.op := decision.expected.op;
        next_align.value.list := append(0, decision.child);
      elsif !decision.first then
        lane_in := decision.value;
        if BYPASS_LANE & writes(sum) & sum.slot = decision.slot then
          cover "sum bypass at the lane input" true;
          lane_in := sum.value;
        end;
        next_align.value.op := lane_in.op;
        next_align.value.list := append(lane_in.list, decision.child);
      end;
    end;
    if table_write.valid then
      table[table_write.slot] := table_write.word;
    end;

    -- result fifo: the result bus takes the head, and the write stage writes the tail; a
    -- write counts as an overflow when the fifo was full at the start of the cycle
    fifo_count := result_count;
    undefine next_merge;
    next_merge.valid := false;
    if take then
      taken := result[0];
      assert !covered[taken.op] & !(merge.valid & merge.op = taken.op) "result sent twice";
      next_merge.valid := true;
      next_merge.op := taken.op;
      k := 0;
      while k < RESULT_DEPTH-1 do
        result[k] := result[k+1];
        k := k + 1;
      end;
      undefine result[RESULT_DEPTH-1];
      result_count := result_count - 1;
    end;

    -- write stage
    held_set := false;
    if sum.valid then
      assert sum.value.op = sum.expected.op & sum.value.list = sum.expected.list
        "accumulator does not hold every applied contribution once";
      if sum.reread then
        assert fifo_count < RESULT_DEPTH "result fifo overflow";
        assert full(sum.value.list) & completed[sum.value.op] "re-read of an unfinished result";
        result[result_count] := sum.value;
        result_count := result_count + 1;
      else
        accumulator[sum.slot] := sum.value;
        if sum.complete then
          assert full(sum.value.list) "result without every child";
          if HELD_PASSES then
            enters := reserved < RESULT_DEPTH &
                      !(HELD_LIMIT & results_held & held_passed >= HELD_PASS_LIMIT);
          else
            enters := fifo_count < RESULT_DEPTH & !(HOLD_BEHIND_HELD & holding);
          end;
          cover "completion passes a held result"
            (HELD_PASSES & enters & next_held_any) | !HELD_PASSES | !THIRD | COLLIDE | DEEP_RESULT;
          cover "completion held at the pass limit"
            (HELD_PASSES & !enters & reserved < RESULT_DEPTH) | !HELD_PASSES | !FOURTH;
          cover "completion held behind a held result"
            (!HELD_PASSES & holding & fifo_count < RESULT_DEPTH) | HELD_PASSES | !THIRD | DEEP_RESULT;
          if enters then
            assert fifo_count < RESULT_DEPTH "result fifo overflow";
            assert HELD_PASSES | !HOLD_BEHIND_HELD | !next_held_any "completion passes a held result";
            if next_held_any then
              passed_held := passed_held + 1;
              assert !HELD_PASSES | passed_held <= HELD_PASS_LIMIT
                "more completions pass held results than the limit";
            end;
            result[result_count] := sum.value;
            result_count := result_count + 1;
          else
            held[sum.slot] := true;
            held_set := true;
          end;
        end;
      end;
    end;
    cover "two results held"
      (exists s: slot_t do exists t: slot_t do s < t & held[s] & held[t] endexists endexists) |
      !THIRD | COLLIDE | DEEP_RESULT;

    -- held-result registers, one cycle behind the flags
    if reread_issue then
      reread_pointer := (held_first + 1) % SLOTS;
    end;
    if reread_issue | !results_held then
      held_passed := 0;
    elsif completion & enters & held_passed < HELD_PASS_LIMIT then
      held_passed := held_passed + 1;
    end;
    if reread_issue | !any_held() then
      passed_held := 0;
    end;
    held_any := next_held_any;
    if next_held_any then
      held_first := next_held_first;
    else
      undefine held_first;
    end;
    held_recent := held_set;

    -- head merge: the mark write, and the release dated at it
    undefine new_release;
    new_release.valid := false;
    if merge.valid then
      assert completed[merge.op] "mark covers an unfinished operation";
      if RELEASE_AT_WRITE then
        new_release.valid := true;
        new_release.slot := slot_of(merge.op);
      end;
    end;
    if next_merge.valid & !RELEASE_AT_WRITE then
      new_release.valid := true;
      new_release.slot := slot_of(next_merge.op);
    end;

    -- head lookup: answer late, or launch when the shadow has room, oldest first
    room := shadow_room(gap);
    release_waited := pending[0].valid;
    undefine next_launch_release;
    next_launch_release.valid := false;
    if pending[0].valid & room > 0 & !yields then
      next_launch_release := pending[0];
      for k := 0 to SLOTS-2 do
        pending[k] := pending[k+1];
      end;
      undefine pending[SLOTS-1];
      pending[SLOTS-1].valid := false;
      room := room - 1;
    end;
    stays[0] := false;
    stays[1] := false;
    for k := 0 to 1 do
      if (k = 0) = !port1_older then
        p := 0;
      else
        p := 1;
      end;
      undefine next_launch[p];
      next_launch[p].valid := false;
      if lookup[p].valid then
        cover "lookup in the cycle of its own mark write"
          (merge.valid & merge.op = lookup[p].op & !covered[lookup[p].op]) | RETRIES = 0;
        if covered[lookup[p].op] then
          head_late := true;
          assert completed[lookup[p].op] "LATE for an operation that has not completed";
        elsif room > 0 & (!pending[0].valid | yields) & !stays[0] & !stays[1] then
          next_launch[p] := lookup[p];
          room := room - 1;
        else
          stays[p] := true;
        end;
      end;
    end;
    cover "head answers late" head_late | RETRIES = 0;
    if pending[0].valid & room > 0 & yields then
      next_launch_release := pending[0];
      for k := 0 to SLOTS-2 do
        pending[k] := pending[k+1];
      end;
      undefine pending[SLOTS-1];
      pending[SLOTS-1].valid := false;
      room := room - 1;
    end;
    cover "release yields to the ports" (yields & release_waited &
      (next_launch[0].valid | next_launch[1].valid)) | !RELEASE_YIELDS | !SHORT_QUEUE;
    cover "release launched with both ports" new_release.valid & next_launch[0].valid & next_launch[1].valid;
    if new_release.valid then
      if !next_launch_release.valid & !pending[0].valid & room > 0 then
        next_launch_release := new_release;
      else
        for k := SLOTS-1 to 0 by -1 do
          if !pending[k].valid & (k = 0 | pending[k-1].valid) then
            pending[k] := new_release;
          end;
        end;
      end;
    end;

    -- mark write
    if merge.valid then
      covered[merge.op] := true;
    end;
    merge := next_merge;

    -- queue and its shadow take the launch registers
    queue_clock(queue, INTERLOCK, POP_PASSES, gap_launch);
    queue_clock(shadow, SHADOW_INTERLOCK, SHADOW_POP_PASSES, SHADOW_GAP & gap_launch);
    gap_launch := gap;
    launch := next_launch;
    launch_release := next_launch_release;

    -- ingress
    in[0] := in0;
    in[1] := in1;
    for c: child_t do
      if !stays[c] then
        undefine lookup[c];
        lookup[c].valid := false;
        if in[c] > 0 then
          lookup[c].valid := true;
          lookup[c].op := in[c] - 1;
          lookup[c].stamp := accepted[slot_of(in[c] - 1)];
          accepted[slot_of(in[c] - 1)] := accepted[slot_of(in[c] - 1)] + 1;
          if sent[in[c] - 1][c] then
            retries_left := retries_left - 1;
          end;
          sent[in[c] - 1][c] := true;
        end;
      end;
    end;
    if stays[0] != stays[1] then
      port1_older := stays[1];
    elsif !stays[0] then
      port1_older := false;
    end;

    sum_after := sum;
    sum := align;
    align := next_align;
    decision := next_decision;
    table_after := table_write;
    table_write := next_table_write;
    read := next_read;
  end;
end;

invariant "shadow equals the queue"
  shadow.count = queue.count &
  shadow.popped = queue.popped &
  (queue.popped -> shadow.last = queue.last) &
  forall k: 0..QUEUE_DEPTH-1 do
    k < queue.count ->
      (shadow.entry[k].release = queue.entry[k].release &
       shadow.entry[k].slot = queue.entry[k].slot &
       (!queue.entry[k].release ->
          (shadow.entry[k].op = queue.entry[k].op & shadow.entry[k].child = queue.entry[k].child)))
  endforall;

invariant "held result in a done slot"
  forall s: slot_t do
    held[s] -> state[s] = DONE
  endforall;

invariant "one owner per slot"
  forall s: slot_t do
    state[s] != FREE -> (owner_valid[s] & slot_of(owner[s]) = s)
  endforall;

liveness "pipeline drains"
  !lookup[0].valid & !lookup[1].valid & !launch[0].valid & !launch[1].valid &
  !launch_release.valid & !pending[0].valid & !merge.valid &
  queue.count = 0 & read.kind = NONE & !decision.valid & !align.valid & !sum.valid &
  result_count = 0 &
  forall s: slot_t do !held[s] & state[s] != DONE endforall;
