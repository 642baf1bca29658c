  // the scanner and held results on a busy slice

  // ABORT of a due slot on a slice that takes a beat in nearly every cycle, beyond 16 (T + 1)
  localparam int BUSY_ABORT_LIMIT = 18500;
  localparam int BUSY_TIMEOUT = 2;

  // entries of one slot in a row that leave an interlock bubble: a slice pops around the slot it
  // popped last, so the bubble needs the whole queue of six behind that pop to name the slot
  localparam int BUSY_BUBBLE_RUN = 6;

  // completions that may go straight to the output fifo between two re-reads while results are
  // held (section Held results)
  localparam int HELD_DIRECT_LIMIT = 1;

  // 127 results ahead in the slice's round robin, the completions sent straight beside them, two
  // more while its own re-read passes the pipeline and 16 past the re-read, each beside one
  // result of every other pair, 5 cycles a result
  localparam int HELD_OVERTAKE_LIMIT = 127 + 128 * HELD_DIRECT_LIMIT + 2 + 16;
  localparam int HELD_RESULT_LIMIT = (HELD_OVERTAKE_LIMIT + 1) * 4 * 5;

  localparam int HELD_TREES = 110;
  localparam int HOLD_CYCLES = 4000;

  // beats whose records the bench replays in the slice's decision order instead of the model:
  // the scanner aborts their slots while they still arrive, and the slice's own order of
  // contribution and abort decides each answer
  typedef struct {
    bit port;
    bit [7:0] tree;
    bit [15:0] seq;
    bit [3:0] child;
    longint accepted;
  } replay_beat_t;

  bit replay_tree[256];
  replay_beat_t replay_expected[$];
  bit replay_active[1024];
  bit [7:0] replay_slot_tree[1024];
  bit [15:0] replay_slot_seq[1024];
  bit [15:0] replay_arrival[1024];
  longint replay_last_ack[1024];
  bit replay_overdue[1024];
  bit [9:0] replay_last_slot;
  longint replay_beats;
  longint replay_neighbours;
  longint replay_aborts;
  longint replay_longest;

  function void replay_clear();
    for (int tree = 0; tree < 256; tree++) begin
      replay_tree[tree] = 1'b0;
    end
    for (int index = 0; index < 1024; index++) begin
      replay_active[index] = 1'b0;
      replay_overdue[index] = 1'b0;
    end
    replay_expected.delete();
    replay_beats = 0;
    replay_neighbours = 0;
    replay_aborts = 0;
    replay_longest = 0;
  endfunction

  function longint busy_abort_bound();
    return longint'(16 * (BUSY_TIMEOUT + 1) + BUSY_ABORT_LIMIT);
  endfunction

  function void replay_accept(bit port, bit [63:0] user, longint accepted);
    replay_beat_t beat;
    bit [9:0] index;
    beat.port = port;
    beat.tree = user[7:0];
    beat.seq = user[31:16];
    beat.child = user[35:32];
    beat.accepted = accepted;
    replay_expected.push_back(beat);
    index = slot_index(beat.tree, beat.seq);
    if (replay_beats > 0 && index == replay_last_slot) begin
      replay_neighbours++;
    end
    replay_last_slot = index;
    replay_beats++;
  endfunction

  function void replay_record(bit [31:0] record, longint beat_edge);
    int kind;
    int expected;
    bit [9:0] index;
    longint idle;
    int position;
    replay_beat_t beat;
    kind = int'(record[2:0]);

    // abort: the slot must be active with that key, and due
    if (kind == KIND_ABORT) begin
      index = slot_index(record[11:4], record[31:16]);
      if (!replay_active[index] || replay_slot_tree[index] != record[11:4]
          || replay_slot_seq[index] != record[31:16]) begin
        fail($sformatf("ABORT for tree %0d seq %0d, which holds no active slot", record[11:4], record[31:16]));
        return;
      end
      idle = beat_edge - replay_last_ack[index];
      if (idle < longint'(16 * BUSY_TIMEOUT)) begin
        fail($sformatf("ABORT for tree %0d seq %0d %0d cycles after its last ACK, timeout %0d cycles",
                       record[11:4], record[31:16], idle, 16 * BUSY_TIMEOUT));
      end else if (idle > busy_abort_bound() && !replay_overdue[index]) begin
        fail($sformatf("ABORT for tree %0d seq %0d %0d cycles after its last ACK, bound %0d",
                       record[11:4], record[31:16], idle, busy_abort_bound()));
      end
      if (idle > replay_longest) begin
        replay_longest = idle;
      end
      replay_aborts++;
      if (scan_watch_on && int'(index & 10'd7) == scan_slice) begin
        scan_visit(int'(index >> 3), beat_edge);
      end
      replay_active[index] = 1'b0;
      replay_overdue[index] = 1'b0;
      return;
    end

    // contribution: the oldest unanswered beat of its slot, decided on the slot as the records
    // left it. The queue may pop a later entry of another slot first, never one of the same slot.
    index = slot_index(record[11:4], record[31:16]);
    position = -1;
    foreach (replay_expected[i]) begin
      if (slot_index(replay_expected[i].tree, replay_expected[i].seq) == index) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("record %s port %0d tree %0d seq %0d child %0d matches no contribution",
                     kind_name(kind), record[3], record[11:4], record[31:16], record[15:12]));
      return;
    end
    beat = replay_expected[position];
    replay_expected.delete(position);
    if (beat.port != record[3] || beat.tree != record[11:4] || beat.seq != record[31:16]
        || beat.child != record[15:12]) begin
      fail($sformatf("record %s port %0d tree %0d seq %0d child %0d out of decision order, expected port %0d tree %0d seq %0d child %0d",
                     kind_name(kind), record[3], record[11:4], record[31:16], record[15:12],
                     beat.port, beat.tree, beat.seq, beat.child));
      return;
    end
    index = slot_index(beat.tree, beat.seq);
    if (!replay_active[index]) begin
      expected = KIND_ACK;
      replay_active[index] = 1'b1;
      replay_slot_tree[index] = beat.tree;
      replay_slot_seq[index] = beat.seq;
      replay_arrival[index] = 16'd1 << beat.child;
      replay_last_ack[index] = beat.accepted;
    end else if (replay_slot_tree[index] != beat.tree || replay_slot_seq[index] != beat.seq) begin
      expected = KIND_NACK_BUSY;
    end else if (replay_arrival[index][beat.child]) begin
      expected = KIND_DUP;
    end else begin
      expected = KIND_ACK;
      replay_arrival[index][beat.child] = 1'b1;
      replay_last_ack[index] = beat.accepted;
    end
    if (replay_arrival[index] == tree_child_set[beat.tree]) begin
      fail($sformatf("bench: replayed tree %0d seq %0d completes", beat.tree, beat.seq));
    end
    if (kind != expected) begin
      fail($sformatf("record %s port %0d tree %0d seq %0d child %0d, expected %s", kind_name(kind),
                     beat.port, beat.tree, beat.seq, beat.child, kind_name(expected)));
    end
  endfunction

  // replayed slots past the bound; the margin covers the record's way out
  function void replay_check_overdue();
    for (int index = 0; index < 1024; index++) begin
      if (replay_active[index] && !replay_overdue[index]
          && cycle - replay_last_ack[index] > busy_abort_bound() + 64) begin
        replay_overdue[index] = 1'b1;
        fail($sformatf("no ABORT for tree %0d seq %0d, %0d cycles after its last ACK, bound %0d",
                       replay_slot_tree[index], replay_slot_seq[index], cycle - replay_last_ack[index],
                       busy_abort_bound()));
      end
    end
  endfunction

  function int replay_open();
    int count;
    count = 0;
    for (int index = 0; index < 1024; index++) begin
      count += int'(replay_active[index]);
    end
    return count;
  endfunction

  // a due operation on a slice that both ports feed in every cycle, in a rotation over eight
  // keys of the slice whose child is soon in. With the bubble, the first key and a contribution of
  // another tree to its slot alternate in a run of BUSY_BUBBLE_RUN entries, so that once in each
  // rotation every queued entry names the slot just popped and the slice leaves one cycle empty.
  task busy_slice_abort(int slice, bit bubble, int first_tree);
    bit [7:0] victim;
    bit [15:0] victim_seq;
    bit [9:0] victim_index;
    bit [7:0] rotation_tree[16];
    bit [15:0] rotation_seq[16];
    bit [7:0] blocker;
    bit [15:0] blocker_seq;
    bit [7:0] tree;
    int keys;
    int length;
    int position;
    int tag;
    int next_beat[2];
    longint victim_edge;
    longint abort_after;
    longint start_cycle;
    longint start_beats;
    longint saved_slack;
    string pattern;

    victim = 8'(first_tree);
    tree_setup(victim, OP_SUM, TYPE_INT32, 8'd1, 16'h0003, claim_mark(victim, 8, 16'd0, 1'b0));
    victim_seq = seq_in_slice(victim, slice);
    victim_index = slot_index(victim, victim_seq);
    keys = bubble ? 7 : 8;
    position = 0;
    for (int key = 0; key < keys; key++) begin
      tree = 8'(first_tree + 1 + key);
      tree_setup(tree, key % 3, (key / 3) % 3, 8'd1, 16'h0003, claim_mark(tree, 8, 16'd0, 1'b0));
      rotation_tree[position] = tree;
      rotation_seq[position] = seq_in_slice(tree, slice);
      replay_tree[tree] = 1'b1;
      position++;
      if (bubble && key == 0) begin
        blocker = 8'(first_tree + 1 + keys);
        blocker_seq = seq_for_index(blocker, slot_index(rotation_tree[0], rotation_seq[0]));
        tree_setup(blocker, OP_MAX, TYPE_FP32, 8'd1, 16'h0003, blocker_seq - 16'd1);
        replay_tree[blocker] = 1'b1;
        for (int repeat_index = 1; repeat_index < BUSY_BUBBLE_RUN; repeat_index++) begin
          rotation_tree[position] = repeat_index % 2 == 1 ? blocker : rotation_tree[0];
          rotation_seq[position] = repeat_index % 2 == 1 ? blocker_seq : rotation_seq[0];
          position++;
        end
      end
    end
    length = position;
    if (bubble) begin
      pattern = $sformatf("one interlock bubble in %0d cycles", length + 1);
    end else begin
      pattern = "no empty cycle";
    end

    set_scanner(1'b1, BUSY_TIMEOUT);
    saved_slack = model.abort_slack;
    model.abort_slack = BUSY_ABORT_LIMIT + 2000;

    // even positions of the rotation on port 0 and odd ones on port 1. The due operation opens
    // among them once the slice's queue and response entries have filled, so that the scanner
    // cannot reach it in the first empty cycles.
    next_beat[0] = 0;
    next_beat[1] = 1;
    start_cycle = cycle;
    start_beats = replay_beats;
    abort_after = -1;
    tag = -1;
    victim_edge = 0;
    while (victim_edge == 0 || cycle <= victim_edge + busy_abort_bound()) begin
      if (tag < 0 && cycle >= start_cycle + 256) begin
        tag = queue_beat(1'b0, victim, 8'd1, victim_seq, 4'd0, random_data(TYPE_INT32), KIND_ACK);
      end
      if (victim_edge == 0 && tag >= 0 && tag_accepted.exists(tag)) begin
        victim_edge = tag_edge[tag];
      end
      if (cycle > start_cycle + 2000 && victim_edge == 0) begin
        fail("the due operation's beat was never taken");
        break;
      end
      for (int port = 0; port < 2; port++) begin
        while (send_queue[port].size() < 4) begin
          position = next_beat[port] % length;
          void'(queue_beat(port[0], rotation_tree[position], 8'd1, rotation_seq[position], 4'd0,
                           random_data(tree_dtype[rotation_tree[position]]), -1));
          next_beat[port] += 2;
        end
      end
      @(posedge bus.clk);
      if (victim_edge != 0 && abort_edge_of[victim_index] > victim_edge) begin
        abort_after = abort_edge_of[victim_index] - victim_edge;
        break;
      end
      if (cycle % 64 == 0) begin
        replay_check_overdue();
      end
    end
    $display("load: slice %0d with %s took %0d beats in %0d cycles, %0d of them on the slot before",
             slice, pattern, replay_beats - start_beats, cycle - start_cycle, replay_neighbours);
    if (abort_after < 0 || abort_after > busy_abort_bound()) begin
      fail($sformatf("no ABORT for tree %0d seq %0d (slot %0d of slice %0d) within %0d cycles of its last ACK, with %s",
                     victim, victim_seq, victim_index >> 3, slice, busy_abort_bound(), pattern));
    end
    if (abort_after >= 0) begin
      $display("load: ABORT of slot %0d of slice %0d came %0d cycles after its last ACK, with %s, bound %0d",
               victim_index >> 3, slice, abort_after, pattern, busy_abort_bound());
    end

    // the slice runs empty, and the scanner aborts every slot left
    send_queue[0].delete();
    send_queue[1].delete();
    start_cycle = cycle;
    while ((replay_expected.size() > 0 || replay_open() > 0 || model.active_slots() > 0 || !ports_idle())
           && cycle < start_cycle + 16 * (BUSY_TIMEOUT + 1) + 2000) begin
      @(posedge bus.clk);
      if (cycle % 64 == 0) begin
        replay_check_overdue();
      end
    end
    if (replay_expected.size() > 0 || replay_open() > 0 || model.active_slots() > 0) begin
      fail($sformatf("%0d records and %0d slots of the load still open once it stopped",
                     replay_expected.size(), replay_open() + model.active_slots()));
    end
    $display("load: %0d ABORT records of the rotation's slots, the latest %0d cycles after the last ACK",
             replay_aborts, replay_longest);
    wait_quiet(2000);
    model.abort_slack = saved_slack;
    replay_clear();
  endtask

  // the scanner's pace on a busy slice whose every slot holds a due operation, so that each scan
  // aborts its slot and the ABORT records trace the scanner

  // a period and its request: the busy-slice bound covers 17 of them
  localparam int SCAN_ROUND = BUSY_ABORT_LIMIT / 17;
  localparam int SCAN_FIRST_VISITS = 32;
  localparam int SCAN_BUBBLE_ROUNDS = 10;
  localparam int SCAN_BUBBLE_SPACING = 255;

  bit scan_watch_on;
  int scan_slice;
  bit [7:0] scan_slot_tree[128];
  bit [15:0] scan_slot_seq[128];
  int scan_order[128];
  int scan_stream;
  int scan_placed;
  int scan_since_repeat;
  int scan_repeats;
  int scan_key;
  bit scan_bubbles;
  longint scan_position;
  int scan_last_slot;
  longint scan_positions[$];
  longint scan_edges[$];
  longint scan_visits;
  longint scan_misses;
  longint scan_slack;
  string scan_slack_text;

  // a visit falls in some round and each later round visits eight slots or more, so d slots on take at most ceil(d / 8) + 1 rounds
  function longint scan_bound(longint distance);
    return ((distance + 7) / 8 + 1) * longint'(SCAN_ROUND);
  endfunction

  function void scan_clear();
    scan_watch_on = 1'b0;
    scan_positions.delete();
    scan_edges.delete();
    scan_position = 0;
    scan_visits = 0;
    scan_misses = 0;
    scan_slack = -1;
    scan_slack_text = "";
  endfunction

  function void scan_miss(string text);
    if (scan_misses == 0) begin
      fail(text);
    end
    scan_misses++;
  endfunction

  // every visit against each of the last 127
  function void scan_visit(int slot, longint beat_edge);
    longint distance;
    longint spent;
    if (scan_visits > 0) begin
      scan_position += longint'((slot - scan_last_slot + 127) % 128 + 1);
    end
    scan_last_slot = slot;
    scan_visits++;
    while (scan_positions.size() > 0 && scan_position - scan_positions[0] >= 128) begin
      void'(scan_positions.pop_front());
      void'(scan_edges.pop_front());
    end
    foreach (scan_positions[i]) begin
      distance = scan_position - scan_positions[i];
      spent = beat_edge - scan_edges[i];
      if (spent > scan_bound(distance)) begin
        scan_miss($sformatf("slice %0d: slot %0d aborted %0d cycles after slot %0d, %0d slots back, bound %0d",
                            scan_slice, slot, spent, (slot - distance + 128) % 128, distance,
                            scan_bound(distance)));
      end
      if (scan_bound(distance) - spent < scan_slack || scan_slack < 0) begin
        scan_slack = scan_bound(distance) - spent;
        scan_slack_text = $sformatf("%0d slots on in %0d cycles, bound %0d", distance, spent,
                                    scan_bound(distance));
      end
    end
    scan_positions.push_back(scan_position);
    scan_edges.push_back(beat_edge);
  endfunction

  // the next slot overdue
  function void scan_check_overdue();
    longint distance;
    int slot;
    slot = (scan_last_slot + 1) % 128;
    foreach (scan_positions[i]) begin
      distance = scan_position + 1 - scan_positions[i];
      if (cycle - scan_edges[i] > scan_bound(distance) + 64) begin
        scan_miss($sformatf("slice %0d: slot %0d not aborted %0d cycles after slot %0d, %0d slots back, bound %0d",
                            scan_slice, slot, cycle - scan_edges[i], (slot - distance + 128) % 128, distance,
                            scan_bound(distance)));
        return;
      end
    end
  endfunction

  // the next beats of the rotation, even ones on port 0 and odd ones on port 1
  function void scan_feed(int depth);
    while (send_queue[0].size() < depth || send_queue[1].size() < depth) begin
      if (!(scan_bubbles && scan_since_repeat >= SCAN_BUBBLE_SPACING - BUSY_BUBBLE_RUN)) begin
        scan_key = scan_order[scan_stream % 128];
        scan_stream++;
        scan_since_repeat++;
      end else begin
        scan_repeats++;
        if (scan_repeats == BUSY_BUBBLE_RUN - 1) begin
          scan_repeats = 0;
          scan_since_repeat = 0;
        end
      end
      void'(queue_beat(1'(scan_placed % 2), scan_slot_tree[scan_key], 8'd6, scan_slot_seq[scan_key], 4'd0,
                       random_data(TYPE_INT32), -1));
      scan_placed++;
    end
  endfunction

  // both ports feed one slice in every cycle, over one key of each of its slots in a random order,
  // first with no empty cycle. Then a key is sent BUSY_BUBBLE_RUN times in a row once every
  // SCAN_BUBBLE_SPACING cycles, so that the interlock leaves the slice four or five empty cycles a
  // period, fewer than eight.
  task scan_keys(int slice);
    bit [63:0] word;
    bit [15:0] mark;
    bit [9:0] index;
    bit taken[128];
    int filled;
    int pick;
    int swap;

    // one staged entry for every tree: an aligned window holds one sequence of each tree in the slice
    scan_clear();
    scan_slice = slice;
    mark = {13'(next_random()), 3'b111};
    word = make_entry(1'b1, OP_SUM, TYPE_INT32, 8'd6, 16'h0003, 8'(random_range(0, 255)), mark, 8'd0);
    apb_write(ADDRESS_TREE_LO, word[31:0]);
    apb_write(ADDRESS_TREE_HI, word[63:32]);
    for (int slot = 0; slot < 128; slot++) begin
      taken[slot] = 1'b0;
    end
    filled = 0;
    for (int tree = 0; tree < 256 && filled < 128; tree++) begin
      for (int step = 1; step <= WINDOW; step++) begin
        index = slot_index(8'(tree), mark + 16'(step));
        if (int'(index & 10'd7) == slice && !taken[index >> 3]) begin
          taken[index >> 3] = 1'b1;
          scan_slot_tree[index >> 3] = 8'(tree);
          scan_slot_seq[index >> 3] = mark + 16'(step);
          apb_write(ADDRESS_TREE_INDEX, 32'(tree));
          apb_write(ADDRESS_TREE_CMD, 32'd1);
          @(posedge bus.clk);
          void'(model.commit(8'(tree), word));
          tree_child_set[tree] = 16'h0003;
          tree_op[tree] = OP_SUM;
          tree_dtype[tree] = TYPE_INT32;
          tree_epoch[tree] = 8'd6;
          next_seq[tree] = mark + 16'd1;
          replay_tree[tree] = 1'b1;
          filled++;
        end
      end
    end
    if (filled != 128) begin
      fail($sformatf("bench: %0d keys for the 128 slots of slice %0d", filled, slice));
    end
    for (int slot = 0; slot < 128; slot++) begin
      scan_order[slot] = slot;
    end
    for (int slot = 127; slot > 0; slot--) begin
      pick = random_range(0, slot);
      swap = scan_order[slot];
      scan_order[slot] = scan_order[pick];
      scan_order[pick] = swap;
    end
    scan_stream = 0;
    scan_placed = 0;
    scan_since_repeat = 0;
    scan_repeats = 0;
    scan_key = 0;
    scan_bubbles = 1'b0;
  endtask

  task busy_slice_scans(int slice);
    int pauses;
    longint start_cycle;
    longint enable_cycle;
    longint bubble_cycle;
    longint first_visits;

    scan_keys(slice);

    // the scanner starts from slot 0 after the reset, once the slice's queue is full, with enough
    // beats queued to cover the register writes
    scan_feed(4);
    wait_cycles(256);
    scan_feed(300);
    set_scanner(1'b1, BUSY_TIMEOUT);
    enable_cycle = cycle;
    scan_watch_on = 1'b1;
    bubble_cycle = 0;
    first_visits = 0;
    pauses = 0;
    while (scan_misses == 0) begin
      if (bubble_cycle == 0 && scan_visits >= SCAN_FIRST_VISITS) begin
        bubble_cycle = cycle;
        first_visits = scan_visits;
        scan_bubbles = 1'b1;
        scan_since_repeat = 0;
        scan_repeats = 0;
        pauses = 0;
      end
      if (bubble_cycle == 0 && cycle > enable_cycle + 1024 + scan_bound(SCAN_FIRST_VISITS)) begin
        scan_miss($sformatf("slice %0d: %0d slots aborted in %0d cycles with no empty cycle, %0d expected", slice,
                            scan_visits, cycle - enable_cycle, SCAN_FIRST_VISITS));
      end
      if (bubble_cycle != 0 && cycle >= bubble_cycle + SCAN_BUBBLE_ROUNDS * SCAN_ROUND) begin
        break;
      end
      scan_feed(4);
      @(posedge bus.clk);

      // the empty cycles move by one cycle against the periods after every second ingress pause,
      // so that a fixed phase cannot hide a period that ends with fewer than eight scans
      if (cycle - last_accept_edge == 8) begin
        pauses++;
        if (scan_bubbles && pauses % 2 == 0) begin
          scan_since_repeat--;
        end
      end
      if (cycle % 64 == 0) begin
        scan_check_overdue();
        replay_check_overdue();
      end
    end
    if (bubble_cycle == 0) begin
      $display("scan: slice %0d with no empty cycle, %0d slots visited in %0d cycles", slice, scan_visits,
               cycle - enable_cycle);
    end else begin
      $display("scan: slice %0d with no empty cycle, %0d slots visited in %0d cycles; with an interlock bubble every %0d cycles, %0d in the next %0d cycles and %0d ingress pauses",
               slice, first_visits, bubble_cycle - enable_cycle, SCAN_BUBBLE_SPACING, scan_visits - first_visits,
               cycle - bubble_cycle, pauses);
    end
    $display("scan: closest to the bound by %0d cycles, %s", scan_slack, scan_slack_text);
    scan_watch_on = 1'b0;

    // the slice runs empty, and the scanner aborts every slot left
    send_queue[0].delete();
    send_queue[1].delete();
    start_cycle = cycle;
    while ((replay_expected.size() > 0 || replay_open() > 0 || !ports_idle())
           && cycle < start_cycle + 16 * (BUSY_TIMEOUT + 1) + 2000) begin
      @(posedge bus.clk);
    end
    if (replay_expected.size() > 0 || replay_open() > 0) begin
      fail($sformatf("%0d records and %0d slots of slice %0d still open once its load stopped",
                     replay_expected.size(), replay_open(), slice));
    end
    wait_quiet(2000);
    replay_clear();
  endtask

  task test_busy_scans();
    power_on_reset();
    busy_slice_scans(random_range(0, 7));
  endtask

  // the scanner switched off while its request holds a busy slice: every slot of the slice holds
  // a due operation, so the request needs a grant for each of its eight scans. The write has
  // reached the slice when its pready rises, the request drops in the next cycle and its drop
  // reaches the head through two stations at the farthest pair. The head launches the waiting
  // beats in the next cycle and each ingress register takes a new beat a cycle later. rsp_ready,
  // held low until pready, passes the merge's register before a record leaves and its entry is
  // credited to the head, which adds three cycles.
  localparam int SCANNER_OFF_SEEN = 3;
  localparam int SCANNER_OFF_RESUME = 1 + 2 + 1 + 1 + 3;
  localparam int SCANNER_OFF_WAIT = 4000;

  task scanner_off_round(int slice, bit zero_timeout);
    longint seen_cycle;
    longint ready_cycle;
    longint start_cycle;
    longint taken[2];
    longint first_beat[2];
    longint aborts;
    string change;
    string resumed[2];
    change = zero_timeout ? "TIMEOUT 0" : "the scanner disabled";

    // a withhold shows as an ingress gap, which a slice fed by both ports in every cycle has no
    // other cause for
    start_cycle = cycle;
    seen_cycle = 0;
    while (seen_cycle == 0 && cycle < start_cycle + SCANNER_OFF_WAIT) begin
      scan_feed(4);
      @(posedge bus.clk);
      if (cycle - last_accept_edge == SCANNER_OFF_SEEN) begin
        seen_cycle = cycle;
      end
    end
    if (seen_cycle == 0) begin
      fail($sformatf("slice %0d did not withhold its input in %0d cycles of pops", slice, SCANNER_OFF_WAIT));
      return;
    end

    // the write, with enough beats queued to cover it. rsp_ready is held low until pready, so that
    // the ABORT records wait, the grants run out and the request cannot end by its own scans.
    scan_feed(200);
    response_ready_mode = 1;
    aborts = replay_aborts;
    taken[0] = accepted_beats[0];
    taken[1] = accepted_beats[1];
    first_beat[0] = -1;
    first_beat[1] = -1;
    model.settings_edge = cycle;
    fork
      begin
        if (zero_timeout) begin
          model.timeout = 0;
          apb_write(ADDRESS_TIMEOUT, 32'd0);
        end else begin
          model.scanner_enable = 1'b0;
          apb_write(ADDRESS_CTRL, 32'd0);
        end
        ready_cycle = cycle;
        response_ready_mode = 0;
      end
      begin
        while (first_beat[0] < 0 || first_beat[1] < 0) begin
          @(posedge bus.clk);
          for (int port = 0; port < 2; port++) begin
            if (first_beat[port] < 0 && accepted_beats[port] != taken[port]) begin
              first_beat[port] = cycle;
            end
          end
          if (cycle > seen_cycle + SCANNER_OFF_WAIT) begin
            break;
          end
        end
      end
    join
    aborts = replay_aborts - aborts;

    // both ports again, before pready or soon after it
    for (int port = 0; port < 2; port++) begin
      resumed[port] = first_beat[port] < 0 ? "none" : $sformatf("%0d", first_beat[port] - ready_cycle);
    end
    $display("scan: slice %0d with %s from %0d cycles into its withhold to pready %0d cycles later, %0d ABORT records meanwhile; ports 0 and 1 took beats %s and %s cycles after pready",
             slice, change, SCANNER_OFF_SEEN, ready_cycle - seen_cycle, aborts, resumed[0], resumed[1]);
    for (int port = 0; port < 2; port++) begin
      if (first_beat[port] < 0 || first_beat[port] > ready_cycle + SCANNER_OFF_RESUME) begin
        fail($sformatf("port %0d took no beat within %0d cycles of pready of the write with %s while slice %0d withheld its input",
                       port, SCANNER_OFF_RESUME, change, slice));
      end
    end

    // scanner on again, so that its request can end on the bad design too
    scan_feed(4);
    wait_cycles(64);
    set_scanner(1'b1, BUSY_TIMEOUT);
  endtask

  task scanner_off(int slice);
    longint start_cycle;
    scan_keys(slice);
    scan_feed(4);
    wait_cycles(256);
    scan_feed(300);
    set_scanner(1'b1, BUSY_TIMEOUT);
    scanner_off_round(slice, 1'b0);
    scanner_off_round(slice, 1'b1);

    // the slice runs empty, and the scanner aborts every slot left
    send_queue[0].delete();
    send_queue[1].delete();
    start_cycle = cycle;
    while ((replay_expected.size() > 0 || replay_open() > 0 || !ports_idle())
           && cycle < start_cycle + 16 * (BUSY_TIMEOUT + 1) + 2000) begin
      @(posedge bus.clk);
    end
    if (replay_expected.size() > 0 || replay_open() > 0) begin
      fail($sformatf("%0d records and %0d slots of slice %0d still open once its load stopped",
                     replay_expected.size(), replay_open(), slice));
    end
    wait_quiet(2000);
    replay_clear();
  endtask

  // held results of one slice: new single-child operations go to the hot slice when one is open
  // in a tree's window, and late retries of its completed operations keep its queue busy
  bit [7:0] held_trees[$];
  bit held_issued[bit [23:0]];
  bit [23:0] held_retries[$];
  int held_slice;
  bit [9:0] held_reserved;
  bit held_watch_on;
  longint held_start;
  longint held_departures[8];
  longint held_ahead[bit [31:0]];
  bit held_reported[bit [31:0]];
  longint held_longest[8];
  longint held_most_ahead[8];
  longint held_count[8];
  longint held_overdue[8];
  longint held_overtaken[8];
  string held_example[8];
  bit [31:0] held_target;
  longint held_target_wait;
  longint held_target_ahead;

  function bit slot_queued(bit [9:0] index);
    for (int port = 0; port < 2; port++) begin
      if (present[port] && slot_index(current[port].user[7:0], current[port].user[31:16]) == index) begin
        return 1'b1;
      end
      foreach (send_queue[port][i]) begin
        if (slot_index(send_queue[port][i].user[7:0], send_queue[port][i].user[31:16]) == index) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // an unused sequence in the window of one of a few trees tried at random, on the hot slice or
  // off it
  function bit held_pick(bit hot, output bit [7:0] tree, output bit [15:0] seq);
    bit [9:0] index;
    for (int attempt = 0; attempt < 12; attempt++) begin
      tree = held_trees[random_range(0, held_trees.size() - 1)];
      for (int step = 1; step <= WINDOW; step++) begin
        seq = model.mark(tree) + 16'(step);
        index = slot_index(tree, seq);
        if ((int'(index & 10'd7) == held_slice) == hot && !held_issued.exists({tree, seq})
            && !model.table_state.entries[tree].window[step-1] && index != held_reserved
            && model.slot_quiet(index, cycle + 1) && !slot_queued(index)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // a late retry of a hot-slice operation whose result has not left, which only the slice can
  // answer, so the retries keep the hot slice's queue busy
  function bit held_pick_retry(output bit [7:0] tree, output bit [15:0] seq);
    int pick;
    bit [23:0] key;
    for (int attempt = 0; attempt < 8 && held_retries.size() > 0; attempt++) begin
      pick = random_range(0, held_retries.size() - 1);
      key = held_retries[pick];
      tree = key[23:16];
      seq = key[15:0];
      if (model.results.exists(inr_model::result_key(tree, tree_epoch[tree], seq))) begin
        return 1'b1;
      end
      held_retries.delete(pick);
    end
    return 1'b0;
  endfunction

  task held_queue_beat(bit port);
    bit [7:0] tree;
    bit [15:0] seq;
    bit hot;
    bit found;
    hot = chance(95);
    found = held_pick(hot, tree, seq);
    if (!found && !held_pick_retry(tree, seq)) begin
      hot = !hot;
      found = held_pick(hot, tree, seq);
      if (!found) begin
        return;
      end
    end
    if (found) begin
      held_issued[{tree, seq}] = 1'b1;
      if (hot) begin
        held_retries.push_back({tree, seq});
      end
    end
    void'(queue_beat(port, tree, tree_epoch[tree], seq, 4'd0, random_data(tree_dtype[tree]), -1));
  endtask

  task held_traffic_cycle();
    for (int port = 0; port < 2; port++) begin
      if (send_queue[port].size() < 2) begin
        held_queue_beat(port[0]);
      end
    end
    @(posedge bus.clk);
  endtask

  // a completion starts the count of the results of its slice that leave before it
  function void held_beat_taken(bit [63:0] user);
    bit [31:0] key;
    key = inr_model::result_key(user[7:0], user[15:8], user[31:16]);
    if (model.results.exists(key) && !held_ahead.exists(key)) begin
      held_ahead[key] = held_departures[slot_index(user[7:0], user[31:16]) & 10'd7];
    end
  endfunction

  function void held_result_left(bit [63:0] user, longint latency, longint beat_edge);
    bit [31:0] key;
    int slice;
    longint waited;
    longint ahead;
    key = inr_model::result_key(user[7:0], user[15:8], user[31:16]);
    slice = int'(slot_index(user[7:0], user[31:16]) & 10'd7);
    if (latency < 0) begin
      return;
    end
    waited = beat_edge - ((beat_edge - latency) > held_start ? (beat_edge - latency) : held_start);
    ahead = held_ahead.exists(key) ? held_departures[slice] - held_ahead[key] : 0;
    held_departures[slice]++;
    held_ahead.delete(key);
    held_count[slice]++;
    if (waited > held_longest[slice]) begin
      held_longest[slice] = waited;
    end
    if (ahead > held_most_ahead[slice]) begin
      held_most_ahead[slice] = ahead;
    end
    if (ahead > HELD_OVERTAKE_LIMIT) begin
      held_overtaken[slice]++;
    end
    if (key == held_target) begin
      held_target_wait = waited;
      held_target_ahead = ahead;
    end
  endfunction

  // results still waiting past the bound, counted from their completion or from the first
  // cycle in which m_axis takes results
  function void held_check_waiting();
    longint since;
    foreach (model.results[key]) begin
      since = model.results[key].accepted > held_start ? model.results[key].accepted : held_start;
      if (cycle - since > HELD_RESULT_LIMIT && !held_reported.exists(key)) begin
        int slice;
        slice = int'(slot_index(model.results[key].tree, model.results[key].seq) & 10'd7);
        held_reported[key] = 1'b1;
        if (held_overdue[slice] == 0) begin
          held_example[slice] = $sformatf("tree %0d seq %0d at cycle %0d", model.results[key].tree,
                                          model.results[key].seq, cycle);
        end
        held_overdue[slice]++;
      end
    end
  endfunction

  task held_result_order(int slice);
    bit [63:0] word;
    bit [15:0] mark;
    bit [7:0] target_tree;
    bit [15:0] target_seq;
    bit slot_used[128];
    bit [9:0] index;
    int order[$];
    int tree;
    int tag;
    int held_at_start;
    longint target_edge;
    longint ended;
    bit waiting;

    // one entry for every tree, so that each commit needs only the index and the command. The
    // window of an aligned mark holds one sequence of each tree in the slice, and the trees
    // reach distinct slots.
    held_slice = slice;
    held_trees.delete();
    held_issued.delete();
    held_retries.delete();
    held_reserved = {7'd127, 3'(slice)};
    target_tree = 8'(random_range(0, 255));
    target_seq = seq_for_index(target_tree, held_reserved);
    tree_setup(target_tree, OP_SUM, TYPE_FP32, 8'd3, 16'h0001, target_seq - 16'd1);
    mark = {13'(next_random()), 3'b111};
    word = make_entry(1'b1, OP_SUM, TYPE_FP32, 8'd3, 16'h0001, 8'(random_range(0, 255)), mark, 8'd0);
    apb_write(ADDRESS_TREE_LO, word[31:0]);
    apb_write(ADDRESS_TREE_HI, word[63:32]);
    for (int i = 0; i < 128; i++) begin
      slot_used[i] = 1'b0;
    end
    slot_used[127] = 1'b1;
    for (int i = 0; i < 256; i++) begin
      order.push_back(i);
    end
    while (held_trees.size() < HELD_TREES && order.size() > 0) begin
      int pick;
      pick = random_range(0, order.size() - 1);
      tree = order[pick];
      order.delete(pick);
      if (8'(tree) == target_tree) begin
        continue;
      end
      for (int step = 1; step <= WINDOW; step++) begin
        index = slot_index(8'(tree), mark + 16'(step));
        if (int'(index & 10'd7) == slice) begin
          break;
        end
      end
      if (slot_used[index >> 3]) begin
        continue;
      end
      slot_used[index >> 3] = 1'b1;
      apb_write(ADDRESS_TREE_INDEX, 32'(tree));
      apb_write(ADDRESS_TREE_CMD, 32'd1);
      @(posedge bus.clk);
      void'(model.commit(8'(tree), word));
      tree_child_set[tree] = 16'h0001;
      tree_op[tree] = OP_SUM;
      tree_dtype[tree] = TYPE_FP32;
      tree_epoch[tree] = 8'd3;
      next_seq[tree] = mark + 16'd1;
      held_trees.push_back(8'(tree));
    end

    // results held while m_axis_tready is low
    for (int s = 0; s < 8; s++) begin
      held_departures[s] = 0;
      held_longest[s] = 0;
      held_most_ahead[s] = 0;
      held_count[s] = 0;
      held_overdue[s] = 0;
      held_overtaken[s] = 0;
    end
    held_ahead.delete();
    held_reported.delete();
    held_target = inr_model::result_key(target_tree, 8'd3, target_seq);
    held_target_wait = -1;
    held_target_ahead = -1;
    held_start = cycle + 1000000;
    held_watch_on = 1'b1;
    result_ready_mode = 1;
    repeat (HOLD_CYCLES) begin
      held_traffic_cycle();
    end

    // slot 127 completes, then m_axis takes a result one cycle in 2 to 5 while the traffic goes on
    tag = queue_beat(1'b0, target_tree, 8'd3, target_seq, 4'd0, random_data(TYPE_FP32), KIND_ACK);
    send_queue[0].push_front(send_queue[0].pop_back());
    while (!tag_accepted.exists(tag)) begin
      held_traffic_cycle();
    end
    target_edge = tag_edge[tag];
    repeat (20) begin
      held_traffic_cycle();
    end
    held_at_start = 0;
    foreach (model.results[key]) begin
      held_at_start += int'((slot_index(model.results[key].tree, model.results[key].seq) & 10'd7) == slice);
    end
    held_start = cycle;
    result_ready_mode = 3;
    waiting = 1'b1;
    while (waiting && cycle < held_start + HELD_RESULT_LIMIT + 500) begin
      held_traffic_cycle();
      if (cycle % 16 == 0) begin
        held_check_waiting();
        waiting = 1'b0;
        foreach (model.results[key]) begin
          waiting = waiting || model.results[key].accepted <= target_edge;
        end
      end
    end
    ended = cycle;
    send_queue[0].delete();
    send_queue[1].delete();
    result_ready_mode = 0;
    wait_quiet(10000);
    held_watch_on = 1'b0;

    if (waiting) begin
      $display("held: slice %0d held %0d results when m_axis began to take one cycle in 2 to 5; those and slot 127's had not all left %0d cycles later",
               slice, held_at_start, ended - held_start);
    end else begin
      $display("held: slice %0d held %0d results when m_axis began to take one cycle in 2 to 5; those and slot 127's had all left %0d cycles later",
               slice, held_at_start, ended - held_start);
    end
    $display("held: slot 127 result left %0d cycles after that, with %0d other results of its slice ahead of it",
             held_target_wait, held_target_ahead);
    for (int s = 0; s < 8; s++) begin
      if (held_count[s] > 0) begin
        $display("held: slice %0d sent %0d results, longest wait %0d cycles, at most %0d other results of the slice ahead",
                 s, held_count[s], held_longest[s], held_most_ahead[s]);
      end
    end
    if (held_target_wait < 0 || held_target_wait > HELD_RESULT_LIMIT) begin
      fail($sformatf("the result of slot 127 of slice %0d left %0d cycles after m_axis began to take results, bound %0d",
                     slice, held_target_wait, HELD_RESULT_LIMIT));
    end
    for (int s = 0; s < 8; s++) begin
      if (held_overdue[s] > 0) begin
        fail($sformatf("%0d results of slice %0d were still held %0d cycles after m_axis began to take results, the first %s",
                       held_overdue[s], s, HELD_RESULT_LIMIT, held_example[s]));
      end
      if (held_overtaken[s] > 0) begin
        fail($sformatf("%0d results of slice %0d left after more than %0d other results of the slice, at most %0d",
                       held_overtaken[s], s, HELD_OVERTAKE_LIMIT, held_most_ahead[s]));
      end
    end
  endtask

  // a pause is counted at the slice, as the cycles between two of its decisions in its records.
  // A pause for held results ends once no result is held, so it has no shortest length.

  // release pops of the slice's own results leave gaps of up to three cycles
  localparam int HELD_PAUSE_SHORTEST = 5;
  localparam int HELD_PAUSE_FILL = 5;
  localparam int HELD_PAUSE_COMPLETIONS = 10;

  task held_pause_round(int slice, int filler, bit [7:0] tree_a, bit [7:0] tree_b, bit [7:0] first_tree);
    bit [15:0] seq_a;
    bit [15:0] seq_b;
    bit [7:0] tree;
    int tag;
    int pauses;
    int shortest;
    int longest;
    longint acks;
    longint dups;
    longint start;
    longint settled;
    longint last_decision;
    longint quiet;

    // two open operations of the slice answer DUP to every repeat
    seq_a = seq_in_slice(tree_a, slice);
    seq_b = seq_in_slice(tree_b, slice);
    send_child(1'b0, tree_a, seq_a, 0, KIND_ACK);
    send_child(1'b1, tree_b, seq_b, 0, KIND_ACK);
    acks = count_kind[KIND_ACK] + 2 + HELD_PAUSE_FILL + HELD_PAUSE_COMPLETIONS;

    // results of another slice fill the egress and stop the result bus while m_axis_tready is
    // low, so that the slice's own results stay in its fifo and are held, and only their
    // releases reach it
    result_ready_mode = 1;
    for (int operation = 0; operation < HELD_PAUSE_FILL; operation++) begin
      tree = first_tree + 8'(operation);
      tag = queue_beat(1'(operation % 2), tree, tree_epoch[tree], seq_in_slice(tree, filler), 4'd0,
                       random_data(tree_dtype[tree]), KIND_ACK);
    end
    wait_tag(tag);
    wait_cycles(32);
    for (int operation = 0; operation < HELD_PAUSE_COMPLETIONS; operation++) begin
      tree = first_tree + 8'(operation);
      void'(queue_beat(1'(operation % 2), tree, tree_epoch[tree], seq_in_slice(tree, slice), 4'd0,
                       random_data(tree_dtype[tree]), KIND_ACK));
    end

    // repeats on both ports pop in every cycle while m_axis takes every result
    start = cycle;
    settled = 0;
    last_decision = 0;
    pauses = 0;
    shortest = 0;
    longest = 0;
    while (cycle < start + 3000 && !(settled > 0 && cycle > settled + 64)) begin
      if (cycle == start + 64) begin
        result_ready_mode = 0;
      end
      if (send_queue[0].size() < 2) begin
        void'(queue_beat(1'b0, tree_a, tree_epoch[tree_a], seq_a, 4'd0, random_data(tree_dtype[tree_a]), KIND_DUP));
      end
      if (send_queue[1].size() < 2) begin
        void'(queue_beat(1'b1, tree_b, tree_epoch[tree_b], seq_b, 4'd0, random_data(tree_dtype[tree_b]), KIND_DUP));
      end
      // once every ACK of the round is in, the DUP records are the slice's only decisions
      dups = count_kind[KIND_DUP];
      @(posedge bus.clk);
      if (count_kind[KIND_DUP] != dups && count_kind[KIND_ACK] == acks) begin
        quiet = cycle - last_decision - 1;
        if (last_decision > 0 && quiet >= HELD_PAUSE_SHORTEST) begin
          pauses++;
          if (shortest == 0 || quiet < shortest) begin
            shortest = int'(quiet);
          end
          if (quiet > longest) begin
            longest = int'(quiet);
          end
        end
        last_decision = cycle;
      end
      if (settled == 0 && cycle > start + 64 && model.results.size() == 0) begin
        settled = cycle;
      end
    end
    $display("held: slice %0d paused %0d times for its held results, for %0d to %0d cycles",
             slice, pauses, shortest, longest);
    if (pauses == 0) begin
      fail($sformatf("slice %0d never paused for its held results", slice));
    end

    send_queue[0].delete();
    send_queue[1].delete();
    wait_quiet(2000);
    send_child(1'b1, tree_a, seq_a, 1, KIND_ACK);
    send_child(1'b0, tree_b, seq_b, 1, KIND_ACK);
    wait_quiet(1000);
  endtask

  // every slice in turn, each filled by a slice of the other half: a tree's first eight
  // sequences serve pairs 2 and 3 and the next eight pairs 0 and 1
  task held_pauses();
    bit [7:0] tree;
    int slices[8] = '{2, 3, 6, 7, 0, 1, 4, 5};
    for (int index = 0; index < HELD_PAUSE_COMPLETIONS + 2; index++) begin
      tree = 8'(200 + index);
      tree_setup(tree, OP_SUM, TYPE_INT32, 8'd5, index < 2 ? 16'h0003 : 16'h0001,
                 claim_mark(tree, index < 2 ? 8 : 16, 16'd0, 1'b0));
    end
    foreach (slices[i]) begin
      held_pause_round(slices[i], slices[(i + 4) % 8], 8'd200, 8'd201, 8'd202);
    end
  endtask

  // a result held in slot 0 of a slice right after a reset is the first in the round robin, so
  // no re-read of another slot goes ahead of it. Only the two results in the fifo when it was
  // held, one completion sent straight before its re-read and two completions written while
  // the re-read passes the pipeline may leave first.
  localparam int HELD_LOWEST_AHEAD = 2 + HELD_DIRECT_LIMIT + 2;
  localparam int HELD_STREAM = 56;
  localparam int HELD_STREAM_FILL = 5;

  // the sequence of a tree's window, above an aligned mark, whose slot lies in the slice
  function bit [15:0] window_seq(bit [7:0] tree, bit [15:0] mark, int slice);
    for (int step = 1; step <= WINDOW; step++) begin
      if (int'(slot_index(tree, mark + 16'(step)) & 10'd7) == slice) begin
        return mark + 16'(step);
      end
    end
    return mark + 16'd1;
  endfunction

  function bit [6:0] window_slot(bit [7:0] tree, bit [15:0] mark, int slice);
    return 7'(slot_index(tree, window_seq(tree, mark, slice)) >> 3);
  endfunction

  task held_lowest_slot(int slice);
    bit [15:0] mark;
    bit [63:0] word;
    bit [7:0] tree;
    bit [7:0] lowest;
    bit [7:0] singles[$];
    bit [7:0] fillers[$];
    bit used[128];
    bit filler_used[128];
    bit found;
    int filler;
    int order[$];
    int tag;
    int stream_tags[$];
    int in_by_then;
    longint start_cycle;
    longint left_cycle;

    // one-child trees share one entry, so that each commit needs only the index and the
    // command. Each tree's window above the aligned mark holds one sequence in every slice, all
    // in the same slot of their slices.
    filler = (slice + 4) % 8;
    mark = {13'(next_random()), 3'b111};
    for (int slot = 0; slot < 128; slot++) begin
      used[slot] = 1'b0;
      filler_used[slot] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      order.push_back(i);
    end
    found = 1'b0;
    while (order.size() > 0 && !(found && singles.size() == 2 + HELD_STREAM
                                 && fillers.size() == HELD_STREAM_FILL)) begin
      int pick;
      pick = random_range(0, order.size() - 1);
      tree = 8'(order[pick]);
      order.delete(pick);
      if (!found && window_slot(tree, mark, slice) == 7'd0) begin
        found = 1'b1;
        lowest = tree;
        used[0] = 1'b1;
      end else if (singles.size() < 2 + HELD_STREAM && window_slot(tree, mark, slice) != 7'd0
                   && !used[window_slot(tree, mark, slice)]) begin
        used[window_slot(tree, mark, slice)] = 1'b1;
        singles.push_back(tree);
      end else if (fillers.size() < HELD_STREAM_FILL && !filler_used[window_slot(tree, mark, filler)]) begin
        filler_used[window_slot(tree, mark, filler)] = 1'b1;
        fillers.push_back(tree);
      end
    end
    if (!found || singles.size() < 2 + HELD_STREAM || fillers.size() < HELD_STREAM_FILL) begin
      fail($sformatf("bench: no trees for the held result in slot 0 of slice %0d", slice));
      return;
    end

    word = make_entry(1'b1, OP_SUM, TYPE_FP32, 8'd3, 16'h0001, 8'(random_range(0, 255)), mark, 8'd0);
    apb_write(ADDRESS_TREE_LO, word[31:0]);
    apb_write(ADDRESS_TREE_HI, word[63:32]);
    singles.push_front(lowest);
    foreach (fillers[i]) begin
      singles.push_back(fillers[i]);
    end
    foreach (singles[i]) begin
      tree = singles[i];
      apb_write(ADDRESS_TREE_INDEX, 32'(tree));
      apb_write(ADDRESS_TREE_CMD, 32'd1);
      @(posedge bus.clk);
      void'(model.commit(tree, word));
      tree_child_set[tree] = 16'h0001;
      tree_op[tree] = OP_SUM;
      tree_dtype[tree] = TYPE_FP32;
      tree_epoch[tree] = 8'd3;
      next_seq[tree] = mark + 16'd1;
    end

    // departures of each slice from here on
    for (int s = 0; s < 8; s++) begin
      held_departures[s] = 0;
    end
    held_ahead.delete();
    held_target = inr_model::result_key(lowest, 8'd3, window_seq(lowest, mark, slice));
    held_target_wait = -1;
    held_target_ahead = -1;
    held_start = cycle + 1000000;
    held_watch_on = 1'b1;

    // with m_axis_tready low, results of the filler slice stop the result bus, two completions
    // fill the slice's fifo, and the completion in slot 0 is held
    result_ready_mode = 1;
    foreach (fillers[i]) begin
      tag = queue_beat(1'(i % 2), fillers[i], 8'd3, window_seq(fillers[i], mark, filler), 4'd0,
                       random_data(TYPE_FP32), KIND_ACK);
    end
    wait_tag(tag);
    wait_cycles(32);
    void'(queue_beat(1'b0, singles[1], 8'd3, window_seq(singles[1], mark, slice), 4'd0,
                     random_data(TYPE_FP32), KIND_ACK));
    tag = queue_beat(1'b1, singles[2], 8'd3, window_seq(singles[2], mark, slice), 4'd0,
                     random_data(TYPE_FP32), KIND_ACK);
    wait_tag(tag);
    wait_cycles(32);
    send(1'b0, lowest, 8'd3, window_seq(lowest, mark, slice), 4'd0, random_data(TYPE_FP32), KIND_ACK);
    wait_cycles(32);

    // both ports stream new operations in higher slots, one completion a cycle. With one every
    // second cycle the fifo would drain into the result bus each time the egress stop lifts,
    // and that room alone would soon bring the re-read, whatever the limit on completions.
    // m_axis_tready rises one cycle in three once the queue is full.
    start_cycle = cycle;
    in_by_then = -1;
    left_cycle = 0;
    while ((stream_tags.size() < HELD_STREAM || !tag_accepted.exists(stream_tags[HELD_STREAM - 1]))
           && cycle < start_cycle + 8000) begin
      for (int port = 0; port < 2; port++) begin
        if (send_queue[port].size() < 2 && stream_tags.size() < HELD_STREAM) begin
          tree = singles[3 + stream_tags.size()];
          stream_tags.push_back(queue_beat(port[0], tree, 8'd3, window_seq(tree, mark, slice), 4'd0,
                                           random_data(TYPE_FP32), KIND_ACK));
        end
      end
      if (cycle == start_cycle + 24) begin
        held_start = cycle;
        result_ready_mode = 4;
      end
      if (in_by_then < 0 && held_target_ahead >= 0) begin
        left_cycle = cycle;
        in_by_then = 0;
        foreach (stream_tags[i]) begin
          in_by_then += int'(tag_accepted.exists(stream_tags[i]));
        end
      end
      @(posedge bus.clk);
    end
    wait_quiet(4000);
    result_ready_mode = 0;
    held_watch_on = 1'b0;

    if (in_by_then >= 0) begin
      $display("held: slot 0 of slice %0d left %0d cycles after m_axis began to take one result in three, with %0d other results of its slice ahead, %0d of %0d stream operations in by then",
               slice, left_cycle - held_start, held_target_ahead, in_by_then, HELD_STREAM);
    end else begin
      $display("held: slot 0 of slice %0d left after the stream of %0d operations, with %0d other results of its slice ahead",
               slice, HELD_STREAM, held_target_ahead);
    end
    if (held_target_ahead < 0) begin
      fail($sformatf("the held result of slot 0 of slice %0d never left", slice));
    end else if (held_target_ahead > HELD_LOWEST_AHEAD) begin
      fail($sformatf("the held result of slot 0 of slice %0d left after %0d other results of its slice, at most %0d",
                     slice, held_target_ahead, HELD_LOWEST_AHEAD));
    end
  endtask

  // both ports send the same child of one operation, over 16 operations of one slice, so that
  // the two beats of each pair meet on one slot while the slice pops in every cycle and the ports
  // wait for queue room. Port 0's waiting beat repeats its lookup in every cycle, so each register
  // read of an entry takes the read port after 16 cycles of waiting and holds port 0's beat in
  // stage 2 for a cycle beside a younger beat of port 1 to the same slice. The slice must decide
  // each pair in acceptance order, ACK before DUP, or ACK before LATE for the child that
  // completes the operation, and add the FP32 data in that order.
  localparam int PAIR_TREES = 16;

  task stage2_pairs(int slice, bit [7:0] first_tree, bit [7:0] read_tree);
    bit [7:0] trees[$];
    bit [15:0] seqs[$];
    bit used[128];
    bit [7:0] tree;
    bit [15:0] seq;
    int tag;
    int first_tags[$];
    int second_tags[$];
    int reads;
    int together;
    longint start_cycle;
    longint stalls;

    // operations in distinct slots of the slice
    for (int slot = 0; slot < 128; slot++) begin
      used[slot] = 1'b0;
    end
    tree = first_tree;
    while (trees.size() < PAIR_TREES) begin
      tree_setup(tree, OP_SUM, TYPE_FP32, 8'd2, 16'hffff, claim_mark(tree, 8, 16'd0, 1'b0));
      seq = seq_in_slice(tree, slice);
      if (!used[slot_index(tree, seq) >> 3] && int'(slot_index(tree, seq) & 10'd7) == slice) begin
        used[slot_index(tree, seq) >> 3] = 1'b1;
        trees.push_back(tree);
        seqs.push_back(seq);
      end
      tree++;
    end
    tree_setup(read_tree, OP_MIN, TYPE_INT32, 8'd2, 16'h0003, claim_mark(read_tree, 8, 16'd0, 1'b0));

    // the model answers in acceptance order, and the records must follow it
    tag = 0;
    for (int child = 0; child < 16; child++) begin
      foreach (trees[i]) begin
        first_tags.push_back(queue_beat(1'b0, trees[i], 8'd2, seqs[i], 4'(child), random_data(TYPE_FP32), -1));
        tag = queue_beat(1'b1, trees[i], 8'd2, seqs[i], 4'(child), random_data(TYPE_FP32), -1);
        second_tags.push_back(tag);
      end
    end

    // register reads while the pairs go
    apb_write(ADDRESS_TREE_INDEX, {24'd0, read_tree});
    start_cycle = cycle;
    stalls = stall_cycles[0];
    reads = 0;
    wait_cycles(8);
    while (send_queue[0].size() > 16) begin
      apb_write(ADDRESS_TREE_CMD, 32'd2);
      reads++;
      wait_cycles(random_range(0, 11));
    end
    wait_tag(tag);
    together = 0;
    foreach (first_tags[i]) begin
      together += int'(tag_edge[first_tags[i]] == tag_edge[second_tags[i]]);
    end
    $display("pairs: slice %0d took %0d pairs of beats to one slot in %0d cycles with %0d register reads, %0d pairs in one cycle, port 0 stalled in %0d cycles",
             slice, 16 * PAIR_TREES, cycle - start_cycle, reads, together, stall_cycles[0] - stalls);
    wait_quiet(2000);
  endtask

  // a busy slice whose results are held while m_axis takes one result every HELD_SCAN_INTERVAL
  // cycles, so that each take gives the slice's fifo room and its held-result request rises again
  // within a period of the scanner. Every fourth slot holds a result, and every other slot a due
  // operation of the rotation, whose ABORT records trace the scanner against its pace of eight
  // slots a round and against the abort time of a busy slice.
  localparam int HELD_SCAN_INTERVAL = 1000;
  localparam int HELD_SCAN_ROUNDS = 24;

  task held_scan_round(int slice);
    bit held_slot[128];
    int keys[$];
    int tag;
    int takes;
    int position;
    longint start_cycle;
    longint start_position;

    // a completed operation in every fourth slot, held once the fifos are full
    scan_keys(slice);
    result_ready_mode = 1;
    tag = 0;
    for (int slot = 0; slot < 128; slot++) begin
      held_slot[slot] = slot % 4 == 0;
      if (held_slot[slot]) begin
        replay_tree[scan_slot_tree[slot]] = 1'b0;
        void'(queue_beat(1'b0, scan_slot_tree[slot], 8'd6, scan_slot_seq[slot], 4'd0, random_data(TYPE_INT32), KIND_ACK));
        tag = queue_beat(1'b1, scan_slot_tree[slot], 8'd6, scan_slot_seq[slot], 4'd1, random_data(TYPE_INT32), KIND_ACK);
      end
    end
    wait_tag(tag);
    foreach (scan_order[i]) begin
      if (!held_slot[scan_order[i]]) begin
        keys.push_back(scan_order[i]);
      end
    end

    // both ports over the other slots' keys
    position = 0;
    for (int beat = 0; beat < 8; beat++) begin
      void'(queue_beat(1'(beat % 2), scan_slot_tree[keys[position % keys.size()]], 8'd6,
                       scan_slot_seq[keys[position % keys.size()]], 4'd0, random_data(TYPE_INT32), -1));
      position++;
    end
    wait_cycles(256);
    set_scanner(1'b1, BUSY_TIMEOUT);
    scan_watch_on = 1'b1;
    start_cycle = cycle;
    start_position = -1;
    takes = 0;
    while (cycle < start_cycle + HELD_SCAN_ROUNDS * SCAN_ROUND) begin
      while (send_queue[0].size() < 4 || send_queue[1].size() < 4) begin
        void'(queue_beat(1'(position % 2), scan_slot_tree[keys[position % keys.size()]], 8'd6,
                         scan_slot_seq[keys[position % keys.size()]], 4'd0, random_data(TYPE_INT32), -1));
        position++;
      end

      // one result taken, in one cycle of m_axis_tready
      result_ready_mode = (cycle - start_cycle) % HELD_SCAN_INTERVAL == HELD_SCAN_INTERVAL - 1 ? 0 : 1;
      takes += int'(result_ready_mode == 0);
      @(posedge bus.clk);
      if (start_position < 0 && scan_visits > 0) begin
        start_position = scan_position;
      end
      if (cycle % 64 == 0) begin
        scan_check_overdue();
        replay_check_overdue();
      end
    end
    result_ready_mode = 1;
    $display("scan: slice %0d with results held and one taken every %0d cycles (%0d taken, %0d held): %0d slots passed in %0d cycles, %0d ABORT records",
             slice, HELD_SCAN_INTERVAL, takes, model.results.size(), scan_position - start_position,
             cycle - start_cycle, scan_visits);
    $display("scan: closest to the bound by %0d cycles, %s", scan_slack, scan_slack_text);
    scan_watch_on = 1'b0;

    // the slice runs empty, the results leave and the scanner aborts every slot left
    send_queue[0].delete();
    send_queue[1].delete();
    result_ready_mode = 0;
    start_cycle = cycle;
    while ((replay_expected.size() > 0 || replay_open() > 0 || !ports_idle())
           && cycle < start_cycle + 16 * (BUSY_TIMEOUT + 1) + 2000) begin
      @(posedge bus.clk);
    end
    if (replay_expected.size() > 0 || replay_open() > 0) begin
      fail($sformatf("%0d records and %0d slots of slice %0d still open once its load stopped",
                     replay_expected.size(), replay_open(), slice));
    end
    wait_quiet(4000);
    replay_clear();
  endtask

  // both ports send a run of beats to one slot of a slice, starting on an empty queue, while a
  // release of another slot of the slice is timed against the run's start over a sweep of
  // offsets. In one offset the release reaches the queue beside a beat of each port, in the cycle
  // after the slice popped the run's first beat, and the slice must pop the release next. The
  // head's shadow counts that pop and lets the run fill the queue to its six entries.
  localparam int RELEASE_OFFSETS = 32;
  localparam int RELEASE_RUN = 6;

  task release_behind_pairs(int slice, bit [7:0] run_tree, bit [7:0] first_tree);
    bit [7:0] trees[$];
    bit [15:0] seqs[$];
    bit [15:0] run_seq;
    bit [7:0] tree;
    int tag;
    longint start_cycle;
    longint stalls[2];

    // the run's operation stays open, so its repeated child is a DUP
    tree_setup(run_tree, OP_SUM, TYPE_INT32, 8'd3, 16'hffff, claim_mark(run_tree, 8, 16'd0, 1'b0));
    run_seq = seq_in_slice(run_tree, slice);

    // one two-child operation of the slice for each offset
    tree = first_tree;
    for (int offset = 0; offset < RELEASE_OFFSETS; offset++) begin
      tree_setup(tree, OP_MAX, TYPE_INT32, 8'd3, 16'h0003, claim_mark(tree, 8, 16'd0, 1'b0));
      trees.push_back(tree);
      seqs.push_back(seq_in_slice(tree, slice));
      tree++;
    end

    start_cycle = cycle;
    stalls[0] = stall_cycles[0];
    stalls[1] = stall_cycles[1];
    for (int offset = 0; offset < RELEASE_OFFSETS; offset++) begin
      // completion, then the run after offset cycles
      void'(queue_beat(1'b0, trees[offset], 8'd3, seqs[offset], 4'd0, random_data(TYPE_INT32), KIND_ACK));
      void'(queue_beat(1'b1, trees[offset], 8'd3, seqs[offset], 4'd1, random_data(TYPE_INT32), KIND_ACK));
      wait_cycles(offset);
      for (int beat = 0; beat < RELEASE_RUN; beat++) begin
        void'(queue_beat(1'b0, run_tree, 8'd3, run_seq, 4'd0, random_data(TYPE_INT32), -1));
        tag = queue_beat(1'b1, run_tree, 8'd3, run_seq, 4'd0, random_data(TYPE_INT32), -1);
      end
      wait_tag(tag);
      wait_quiet(2000);
      wait_cycles(int'(model.release_margin) + 32);
    end
    $display("release: slice %0d took %0d runs of %0d pairs to one slot behind a release at offsets 0 to %0d in %0d cycles, ports stalled in %0d and %0d cycles",
             slice, RELEASE_OFFSETS, RELEASE_RUN, RELEASE_OFFSETS - 1, cycle - start_cycle,
             stall_cycles[0] - stalls[0], stall_cycles[1] - stalls[1]);

    // the run's operation completes
    for (int child = 1; child < 16; child++) begin
      void'(queue_beat(1'(child % 2), run_tree, 8'd3, run_seq, 4'(child), random_data(TYPE_INT32), -1));
    end
    wait_quiet(2000);
  endtask

  // with rsp_ready low a slice launches one contribution for each of its twenty response entries
  // (plan, Responses). Four head answers first fill the merge's output and spare registers, so
  // that no record of the slice leaves; then stage 2, the ingress register and its skid entry hold
  // three more beats before port 0 stalls.
  localparam int RESPONSE_ENTRIES = 20;
  localparam int INGRESS_HELD = 3;

  task response_entries(int slice, bit [7:0] first_tree);
    int beats;
    longint taken;
    longint previous;
    int still;
    bit [7:0] tree;
    beats = RESPONSE_ENTRIES + INGRESS_HELD + 8;

    // operations of sixteen children in trees of their own, so that no ACK completes one
    for (int k = 0; k < beats; k++) begin
      tree = first_tree + 8'(k);
      tree_setup(tree, OP_SUM, TYPE_INT32, 8'd3, 16'hffff, claim_mark(tree, 8, 16'd0, 1'b0));
    end
    wait_quiet(500);

    response_ready_mode = 1;
    for (int k = 0; k < 4; k++) begin
      void'(queue_beat(1'b0, 8'd77, 8'd0, 16'(k + 1), 4'd0, '0, KIND_NACK_TREE));
    end
    wait_cycles(40);
    taken = accepted_beats[0];
    for (int k = 0; k < beats; k++) begin
      tree = first_tree + 8'(k);
      void'(queue_beat(1'b0, tree, 8'd3, seq_in_slice(tree, slice), 4'd0, random_data(TYPE_INT32), -1));
    end
    still = 0;
    while (still < 200) begin
      previous = accepted_beats[0];
      @(posedge bus.clk);
      still = (accepted_beats[0] == previous) ? still + 1 : 0;
    end
    $display("responses: slice %0d took %0d beats with rsp_ready low, %0d expected",
             slice, accepted_beats[0] - taken, RESPONSE_ENTRIES + INGRESS_HELD);
    if (accepted_beats[0] - taken != RESPONSE_ENTRIES + INGRESS_HELD) begin
      fail($sformatf("slice %0d took %0d beats with rsp_ready low, %0d expected", slice,
                     accepted_beats[0] - taken, RESPONSE_ENTRIES + INGRESS_HELD));
    end
    response_ready_mode = 0;
    wait_quiet(2000);
  endtask

  task test_load_cases();
    int slice;
    wait_quiet(5000);
    power_on_reset();

    scanner_off(random_range(0, 7));
    power_on_reset();
    stage2_pairs(random_range(0, 7), 8'd100, 8'd130);
    power_on_reset();
    held_scan_round(random_range(0, 7));
    power_on_reset();

    // defect pattern first, on a slice beyond the nearest pair
    busy_slice_abort(2, 1'b1, 40);
    busy_slice_abort(random_range(0, 7), 1'b0, 60);

    power_on_reset();
    slice = random_range(0, 7);
    held_result_order(slice);

    power_on_reset();
    held_pauses();

    power_on_reset();
    held_lowest_slot(random_range(0, 7));

    // every slice, since a fault may sit in one slice's queue alone
    for (int each = 0; each < 8; each++) begin
      power_on_reset();
      release_behind_pairs(each, 8'd140, 8'd141);
    end

    power_on_reset();
    response_entries(random_range(0, 7), 8'd180);
  endtask

  // the workload in four windows after the warm-up, over trees lowest to highest
  task rate_windows(bit scanner, int lowest, int highest);
    longint start_cycle;
    longint start_beats;
    longint start_stalls[2];
    longint start_starved;
    longint beats;
    longint cycles;
    string state;
    if (scanner) begin
      state = "enabled";
    end else begin
      state = "disabled";
    end
    if (highest - lowest < 255) begin
      state = $sformatf("%s, trees %0d to %0d", state, lowest, highest);
    end
    set_scanner(scanner, 4000);
    generator_on = 1'b1;
    traffic_setup(24, lowest, highest);
    wait_cycles(1000);
    for (int window = 0; window < 4; window++) begin
      start_cycle = cycle;
      start_beats = total_beats();
      start_stalls[0] = stall_cycles[0];
      start_stalls[1] = stall_cycles[1];
      start_starved = starved_cycles;
      fewest_open = open_target;
      wait_cycles(8000);
      beats = total_beats() - start_beats;
      cycles = cycle - start_cycle;
      $display("rate window %0d, scanner %s: %0d beats in %0d cycles, stalled port cycles %0d and %0d, %0.6f contributions a cycle, fewest operations open %0d",
               window, state, beats, cycles, stall_cycles[0] - start_stalls[0],
               stall_cycles[1] - start_stalls[1], rate_of(beats, cycles), fewest_open);
      if (starved_cycles != start_starved) begin
        fail($sformatf("the generator had no beat to offer in %0d port cycles", starved_cycles - start_starved));
      end
      if (beats < 2 * cycles) begin
        fail($sformatf("window %0d with the scanner %s: %0d beats in %0d cycles, %0d expected",
                       window, state, beats, cycles, 2 * cycles));
      end
    end
    stop_traffic();
    wait_quiet(5000);
    check_counters();
  endtask

  // +windows=enabled, disabled or half runs one part alone; the half is drawn from the seed
  task test_rate_windows();
    string part;
    int half;
    if (!$value$plusargs("windows=%s", part)) begin
      part = "all";
    end
    if (part != "all" && part != "enabled" && part != "disabled" && part != "half") begin
      fail($sformatf("unknown rate windows part %s", part));
    end

    // a part run alone draws its own traffic, so that one seed gives three different runs
    if (part != "all") begin
      for (int i = 0; i < part.len(); i++) begin
        random_state = random_state * 31 + 64'(part.getc(i));
      end
      if (random_state == 0) begin
        random_state = 1;
      end
    end
    if (part == "all" || part == "enabled") begin
      power_on_reset();
      rate_windows(1'b1, 0, 255);
    end
    if (part == "all" || part == "disabled") begin
      power_on_reset();
      rate_windows(1'b0, 0, 255);
    end

    // every tree in one SRAM of each copy of the tree table
    if (part == "all" || part == "half") begin
      power_on_reset();
      half = random_range(0, 1);
      rate_windows(1'b1, 128 * half, 128 * half + 127);
    end
  endtask

  task test_repairs();
    power_on_reset();
    test_table_cases();
    test_load_cases();
  endtask
