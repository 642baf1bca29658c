  // egress under overload: every ACK completes an operation, so results are made at up to two a
  // cycle against an egress of one

  localparam int OVERLOAD_TREES = 64;
  localparam int OVERLOAD_OPEN = 400;
  localparam int OVERLOAD_CYCLES = 40000;
  localparam int OVERLOAD_TIMEOUT = 200;
  localparam int OVERLOAD_DRAIN = 20000;
  localparam int OVERLOAD_BUSY_PERCENT = 85;
  localparam int RESULT_LATENCY_BUDGET = 17;

  // a held result waits for the two results in the output fifo when it was held, for 127
  // re-reads of other slots, for the completions sent straight beside them and for two more
  // while its own re-read passes the pipeline, the held-result bound of the specification
  localparam int HELD_AHEAD_LIMIT = 2 + 127 + 128 * HELD_DIRECT_LIMIT + 2;

  // a release can wait behind a full release fifo and a full slice queue, so a slot counts as
  // free only this long after its result has left
  localparam int OVERLOAD_RELEASE_MARGIN = 64;

  // operations by {tree, seq}: 0 not yet answered ACK, 1 answered ACK, 2 result left. An
  // operation is open from its creation until its result has left.
  bit overload_on;
  bit overload_watch_on;
  bit overload_closing;
  bit [7:0] overload_trees[$];
  bit overload_tree_used[256];
  bit [23:0] overload_open[$];
  int overload_state[bit [23:0]];
  longint overload_complete_edge[bit [23:0]];

  // beats that allocate, from generation to acceptance
  int overload_slot_flight[1024];
  bit [23:0] overload_tag_key[int];
  int overload_tag_slot[int];

  // results whose completing ACK has been seen, by result key
  longint overload_ack_edge[bit [31:0]];
  longint overload_eligible[bit [31:0]];
  longint overload_ahead_start[bit [31:0]];
  longint overload_departures[8];

  // figures
  longint overload_start;
  longint overload_end;
  longint overload_waiting_cycles;
  longint overload_idle_cycles;
  longint overload_results;
  longint overload_kinds[8];
  longint overload_starved;
  longint overload_stalls[2];
  longint overload_longest_wait;
  longint overload_most_ahead;
  longint overload_overtaken;
  string overload_example;

  function void overload_clear();
    overload_on = 1'b0;
    overload_watch_on = 1'b0;
    overload_closing = 1'b0;
    overload_trees.delete();
    overload_open.delete();
    overload_state.delete();
    overload_complete_edge.delete();
    overload_tag_key.delete();
    overload_tag_slot.delete();
    overload_ack_edge.delete();
    overload_eligible.delete();
    overload_ahead_start.delete();
    for (int tree = 0; tree < 256; tree++) begin
      overload_tree_used[tree] = 1'b0;
    end
    for (int index = 0; index < 1024; index++) begin
      overload_slot_flight[index] = 0;
    end
    for (int slice = 0; slice < 8; slice++) begin
      overload_departures[slice] = 0;
    end
    for (int kind = 0; kind < 8; kind++) begin
      overload_kinds[kind] = 0;
    end
    overload_start = 0;
    overload_end = 0;
    overload_waiting_cycles = 0;
    overload_idle_cycles = 0;
    overload_results = 0;
    overload_starved = 0;
    overload_stalls[0] = 0;
    overload_stalls[1] = 0;
    overload_longest_wait = 0;
    overload_most_ahead = 0;
    overload_overtaken = 0;
    overload_example = "";
  endfunction

  function bit overload_in_window(longint beat_edge);
    return beat_edge >= overload_start && beat_edge < overload_end;
  endfunction

  // Only beats whose answer is certain are sent. An operation answered ACK is LATE from then on.
  // One not yet answered ACK lies in its tree's window, so it is launched, and it is sent only
  // while its slot is free and no other beat to that slot is on its way, so it is answered ACK.
  // A beat to a slot that another key holds done is withheld, because whether it meets the slot
  // done or released depends on when the release comes, so no beat is NACKed.
  function int overload_answer(bit [23:0] key);
    bit [9:0] index;
    if (overload_state[key] == 1) begin
      return KIND_LATE;
    end
    if (overload_state[key] != 0) begin
      return KIND_EMPTY;
    end
    index = slot_index(key[23:16], key[15:0]);
    if (overload_slot_flight[index] == 0 && model.slot_quiet(index, cycle + 1)) begin
      return KIND_ACK;
    end
    return KIND_EMPTY;
  endfunction

  // the next operation of a tree at random whose window has room: the transport engine keeps at
  // most eight operations of a tree past the mark that the results taken have made
  function bit overload_new_operation(output bit [23:0] key);
    bit [7:0] tree;
    int start;
    start = random_range(0, overload_trees.size() - 1);
    for (int offset = 0; offset < overload_trees.size(); offset++) begin
      tree = overload_trees[(start + offset) % overload_trees.size()];
      if (serial_distance(next_seq[tree], model.mark(tree)) <= WINDOW) begin
        key = {tree, next_seq[tree]};
        next_seq[tree] = next_seq[tree] + 16'd1;
        overload_state[key] = 0;
        overload_open.push_back(key);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // an open operation at random whose answer is certain
  function int overload_pick(output bit [23:0] key);
    int answer;
    int start;
    int size;
    size = overload_open.size();
    if (size == 0) begin
      return KIND_EMPTY;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      key = overload_open[random_range(0, size - 1)];
      answer = overload_answer(key);
      if (answer != KIND_EMPTY) begin
        return answer;
      end
    end
    start = random_range(0, size - 1);
    for (int offset = 0; offset < size; offset++) begin
      key = overload_open[(start + offset) % size];
      answer = overload_answer(key);
      if (answer != KIND_EMPTY) begin
        return answer;
      end
    end
    return KIND_EMPTY;
  endfunction

  // a new operation while fewer than OVERLOAD_OPEN are open, otherwise an open one again
  function bit overload_beat(bit port, output beat_t beat);
    bit [23:0] key;
    bit [7:0] tree;
    int answer;
    answer = KIND_EMPTY;
    if (!overload_closing && overload_open.size() < OVERLOAD_OPEN && overload_new_operation(key)) begin
      answer = overload_answer(key);
    end
    if (answer == KIND_EMPTY) begin
      answer = overload_pick(key);
    end
    if (answer == KIND_EMPTY) begin
      if (!overload_closing) begin
        overload_starved++;
      end
      return 1'b0;
    end
    tree = key[23:16];
    beat.user = ingress_user(tree, tree_epoch[tree], key[15:0], 4'(first_child(tree_child_set[tree])));
    beat.data = random_data(tree_dtype[tree]);
    beat.tag = next_tag;
    beat.expect_kind = answer;
    next_tag++;
    overload_tag_key[beat.tag] = key;
    overload_tag_slot[beat.tag] = -1;
    if (answer == KIND_ACK) begin
      overload_tag_slot[beat.tag] = int'(slot_index(tree, key[15:0]));
      overload_slot_flight[overload_tag_slot[beat.tag]]++;
    end
    return 1'b1;
  endfunction

  function void overload_accepted(int tag, int kind, longint beat_edge);
    bit [23:0] key;
    if (!overload_tag_key.exists(tag)) begin
      return;
    end
    key = overload_tag_key[tag];
    if (overload_tag_slot[tag] >= 0) begin
      overload_slot_flight[overload_tag_slot[tag]]--;
    end
    overload_tag_key.delete(tag);
    overload_tag_slot.delete(tag);
    if (kind == KIND_ACK && overload_state[key] == 0) begin
      overload_state[key] = 1;
      overload_complete_edge[key] = beat_edge;
    end
  endfunction

  // a completing ACK starts its result's wait
  function void overload_record(bit [31:0] record, longint beat_edge);
    bit [7:0] tree;
    bit [15:0] seq;
    bit [23:0] key;
    bit [31:0] result;
    longint due;
    tree = record[11:4];
    seq = record[31:16];
    key = {tree, seq};
    if (!overload_tree_used[tree]) begin
      return;
    end
    if (overload_in_window(beat_edge)) begin
      overload_kinds[record[2:0]]++;
    end
    if (record[2:0] != 3'(KIND_ACK) || !overload_state.exists(key) || overload_state[key] != 1) begin
      return;
    end
    result = inr_model::result_key(tree, tree_epoch[tree], seq);
    if (!model.results.exists(result)) begin
      return;
    end
    due = overload_complete_edge[key] + RESULT_LATENCY_BUDGET;
    overload_ack_edge[result] = beat_edge;
    overload_eligible[result] = beat_edge + 1 > due ? beat_edge + 1 : due;
    overload_ahead_start[result] = overload_departures[slot_index(tree, seq) & 10'd7];
  endfunction

  function void overload_result_left(bit [63:0] user, longint beat_edge);
    bit [23:0] key;
    bit [31:0] result;
    int slice;
    longint waited;
    longint ahead;
    key = {user[7:0], user[31:16]};
    result = inr_model::result_key(user[7:0], user[15:8], user[31:16]);
    slice = int'(slot_index(user[7:0], user[31:16]) & 10'd7);
    if (overload_in_window(beat_edge)) begin
      overload_results++;
    end
    if (overload_state.exists(key)) begin
      overload_state[key] = 2;
      foreach (overload_open[i]) begin
        if (overload_open[i] == key) begin
          overload_open.delete(i);
          break;
        end
      end
    end
    if (overload_ack_edge.exists(result)) begin
      waited = beat_edge - overload_ack_edge[result];
      ahead = overload_departures[slice] - overload_ahead_start[result];
      if (waited > overload_longest_wait) begin
        overload_longest_wait = waited;
      end
      if (ahead > overload_most_ahead) begin
        overload_most_ahead = ahead;
      end
      if (ahead > HELD_AHEAD_LIMIT) begin
        if (overload_overtaken == 0) begin
          overload_example = $sformatf("tree %0d seq %0d of slice %0d, %0d results ahead in %0d cycles",
                                       user[7:0], user[31:16], slice, ahead, waited);
        end
        overload_overtaken++;
      end
      overload_ack_edge.delete(result);
      overload_eligible.delete(result);
      overload_ahead_start.delete(result);
    end
    overload_departures[slice]++;
  endfunction

  // a cycle of the count with a result waiting, and whether m_axis offered one
  function void overload_egress_sample(bit valid, longint beat_edge);
    bit waiting;
    if (!overload_in_window(beat_edge)) begin
      return;
    end
    waiting = 1'b0;
    foreach (overload_eligible[result]) begin
      if (overload_eligible[result] <= beat_edge) begin
        waiting = 1'b1;
        break;
      end
    end
    if (waiting) begin
      overload_waiting_cycles++;
      if (!valid) begin
        overload_idle_cycles++;
      end
    end
  endfunction

  task overload_setup();
    int tree;
    int child;
    for (int index = 0; index < OVERLOAD_TREES; index++) begin
      do begin
        tree = random_range(0, 255);
      end while (overload_tree_used[tree]);
      overload_tree_used[tree] = 1'b1;
      child = random_range(0, 15);
      tree_setup(8'(tree), index % 3, (index / 3) % 3, 8'(next_random()), 16'd1 << child,
                 chance(25) ? 16'(random_range(65528, 65535)) : 16'(next_random()));
      overload_trees.push_back(8'(tree));
    end
  endtask

  task test_egress_overload();
    longint drain_start;
    real busy;
    power_on_reset();
    overload_clear();
    set_scanner(1'b1, OVERLOAD_TIMEOUT);
    overload_setup();
    model.release_margin = OVERLOAD_RELEASE_MARGIN;

    // the count starts with the first beats offered
    overload_start = cycle + 1;
    overload_end = overload_start + OVERLOAD_CYCLES;
    overload_on = 1'b1;
    overload_watch_on = 1'b1;
    generator_on = 1'b1;
    overload_stalls[0] = stall_cycles[0];
    overload_stalls[1] = stall_cycles[1];
    wait_cycles(OVERLOAD_CYCLES);
    overload_stalls[0] = stall_cycles[0] - overload_stalls[0];
    overload_stalls[1] = stall_cycles[1] - overload_stalls[1];

    // every open operation is sent again until it is acknowledged
    overload_closing = 1'b1;
    drain_start = cycle;
    while (overload_open.size() > 0 && cycle < drain_start + OVERLOAD_DRAIN) begin
      @(posedge bus.clk);
    end
    if (overload_open.size() > 0) begin
      fail($sformatf("%0d operations still open %0d cycles after the load stopped", overload_open.size(),
                     OVERLOAD_DRAIN));
    end
    generator_on = 1'b0;
    overload_on = 1'b0;
    wait_quiet(5000);
    overload_watch_on = 1'b0;
    check_counters();

    busy = overload_waiting_cycles > 0
         ? 100.0 * real'(overload_waiting_cycles - overload_idle_cycles) / real'(overload_waiting_cycles) : 0.0;
    $display("overload: %0d results in %0d cycles, m_axis_tvalid low in %0d of %0d cycles with a result waiting (high in %0.1f%%)",
             overload_results, OVERLOAD_CYCLES, overload_idle_cycles, overload_waiting_cycles, busy);
    $display("overload: answers ACK %0d, LATE %0d, NACK_BUSY %0d, other %0d; stalled port cycles %0d and %0d, port cycles with no beat offered %0d",
             overload_kinds[KIND_ACK], overload_kinds[KIND_LATE], overload_kinds[KIND_NACK_BUSY],
             overload_kinds[KIND_DUP] + overload_kinds[KIND_NACK_EPOCH] + overload_kinds[KIND_NACK_TREE]
             + overload_kinds[KIND_ABORT], overload_stalls[0], overload_stalls[1], overload_starved);
    $display("overload: longest wait %0d cycles after the completing ACK, at most %0d other results of the slice ahead, bound %0d",
             overload_longest_wait, overload_most_ahead, HELD_AHEAD_LIMIT);
    if (overload_waiting_cycles == 0) begin
      fail("no cycle of the count had a completed result waiting");
    end
    if (busy < real'(OVERLOAD_BUSY_PERCENT)) begin
      fail($sformatf("m_axis_tvalid high in %0.1f%% of the cycles with a result waiting, at least %0d%% expected",
                     busy, OVERLOAD_BUSY_PERCENT));
    end
    if (overload_overtaken > 0) begin
      fail($sformatf("%0d results left after more than %0d other results of their slice, the first %s",
                     overload_overtaken, HELD_AHEAD_LIMIT, overload_example));
    end
    if (overload_starved > 0) begin
      fail($sformatf("the load had no beat to offer in %0d port cycles", overload_starved));
    end
  endtask
