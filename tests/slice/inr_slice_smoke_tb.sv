module inr_slice_smoke_tb;
  import inr_pkg::*;

  localparam logic [2:0] SLICE = 3'd5;
  localparam int FREE = 0;
  localparam int ACTIVE = 1;
  localparam int DONE = 2;

  typedef struct packed {
    logic [7:0] tree;
    logic [7:0] epoch;
    logic [15:0] seq;
    logic [3:0] child;
    logic [15:0] child_set;
    logic [7:0] parent;
    logic [1:0] op;
    logic [1:0] dtype;
    logic [255:0] data;
  } contribution_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bcast_bus_t bus0 = '0;
  bcast_bus_t bus1 = '0;
  logic [15:0] timeout = '0;
  logic scan_enable = 1'b0;
  logic res_free = 1'b1;
  logic res_stop = 1'b0;
  logic abort_grant = 1'b0;
  logic rsp_valid;
  logic [31:0] rsp_word;
  logic [RESULT_BITS-1:0] res_word;
  result_bus_t res_bus;
  logic result_waiting;
  logic idle_request;
  logic busy;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  inr_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE),
    .in0_bus(bus0),
    .in1_bus(bus1),
    .ctl_timeout(timeout),
    .ctl_scan_enable(scan_enable),
    .ctl_res_free(res_free),
    .ctl_res_stop(res_stop),
    .ctl_abort_grant(abort_grant),
    .rsp_valid(rsp_valid),
    .rsp_record(rsp_word),
    .res_bus(res_word),
    .sts_result_waiting(result_waiting),
    .sts_idle_request(idle_request),
    .sts_busy(busy),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  assign res_bus = res_word;

  // stimulus and queue shadow
  contribution_t pending0[$];
  contribution_t pending1[$];
  int pending_release[$];
  int shadow[$];
  bit last_valid;
  int last_slot;
  bit running;
  bit bad_input;
  bit ignore_shadow;
  int sent_count;

  // entries in queue order, then in decision order until their record leaves
  typedef struct {
    bit release_entry;
    bit port;
    int slot;
    contribution_t contribution;
  } entry_t;

  entry_t queued[$];
  entry_t issued[$];

  // reference slot table
  int model_state[SLOTS];
  contribution_t model_key[SLOTS];
  logic [15:0] model_arrival[SLOTS];
  logic [255:0] model_acc[SLOTS];
  int model_touched[SLOTS];
  int cycle;

  // scoreboard
  int aborts_allowed;
  int grants_outstanding;
  bit release_results;
  bit withhold;
  bit honor_idle_request;
  bit send_gaps;
  bit gap_last;
  int gaps_held;
  contribution_t pool[16];
  result_bus_t expected_results[$];
  int errors;
  int records_checked;
  int results_checked;
  int aborts_checked;
  int interlock_bubbles;
  int overtakes;
  int held_seen;

  function automatic int slot_of(contribution_t c);
    logic [9:0] index;
    index = slot_hash(c.tree, c.seq);
    return int'(index[9:3]);
  endfunction

  function automatic logic [15:0] seq_for_slice(logic [7:0] tree, logic [15:0] start);
    logic [15:0] seq;
    logic [9:0] index;
    seq = start;
    index = slot_hash(tree, seq);
    while (index[2:0] != SLICE) begin
      seq = seq + 16'd1;
      index = slot_hash(tree, seq);
    end
    return seq;
  endfunction

  // a sequence of another tree that lands in the same slot
  function automatic logic [15:0] seq_for_slot(logic [7:0] tree, logic [9:0] target);
    logic [15:0] seq;
    seq = 16'd0;
    while (slot_hash(tree, seq) != target) begin
      seq = seq + 16'd1;
    end
    return seq;
  endfunction

  function automatic contribution_t make(logic [7:0] tree, logic [7:0] epoch, logic [15:0] seq,
                                         int child, logic [15:0] child_set, logic [7:0] parent,
                                         logic [1:0] op, int base);
    contribution_t c;
    c.tree = tree;
    c.epoch = epoch;
    c.seq = seq;
    c.child = 4'(child);
    c.child_set = child_set;
    c.parent = parent;
    c.op = op;
    c.dtype = TYPE_INT32;
    for (int lane = 0; lane < 8; lane++) begin
      c.data[32*lane +: 32] = 32'(base * 1000 + child * 37 + lane * 5 - 100);
    end
    return c;
  endfunction

  function automatic logic [255:0] combine(logic [1:0] op, logic [255:0] acc, logic [255:0] value);
    logic [255:0] out;
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [31:0] a;
      logic signed [31:0] v;
      a = acc[32*lane +: 32];
      v = value[32*lane +: 32];
      if (op == OP_MIN) begin
        out[32*lane +: 32] = (a < v) ? a : v;
      end else if (op == OP_MAX) begin
        out[32*lane +: 32] = (a < v) ? v : a;
      end else begin
        out[32*lane +: 32] = a + v;
      end
    end
    return out;
  endfunction

  function automatic void expect_result(int slot);
    result_bus_t r;
    r.valid = 1'b1;
    r.slice = SLICE;
    r.slot = 7'(slot);
    r.tree = model_key[slot].tree;
    r.epoch = model_key[slot].epoch;
    r.seq = model_key[slot].seq;
    r.parent = model_key[slot].parent;
    r.op = model_key[slot].op;
    r.dtype = model_key[slot].dtype;
    r.data = model_acc[slot];
    expected_results.push_back(r);
  endfunction

  function automatic rsp_record_t model_contribution(contribution_t c, bit port);
    int slot;
    rsp_record_t r;
    logic [15:0] bit_mask;
    slot = slot_of(c);
    bit_mask = 16'd1 << c.child;
    r.port = port;
    r.tree = c.tree;
    r.child = c.child;
    r.seq = c.seq;
    if (model_state[slot] == FREE) begin
      r.kind = RSP_ACK;
      model_touched[slot] = cycle;
      model_state[slot] = ACTIVE;
      model_key[slot] = c;
      model_arrival[slot] = bit_mask;
      model_acc[slot] = c.data;
      if ((c.child_set & ~model_arrival[slot]) == 16'd0) begin
        model_state[slot] = DONE;
        expect_result(slot);
      end
    end else if (model_state[slot] == ACTIVE && model_key[slot].tree == c.tree && model_key[slot].seq == c.seq
                 && model_key[slot].epoch == c.epoch) begin
      if ((model_arrival[slot] & bit_mask) != 16'd0) begin
        r.kind = RSP_DUP;
      end else begin
        r.kind = RSP_ACK;
        model_touched[slot] = cycle;
        model_arrival[slot] = model_arrival[slot] | bit_mask;
        model_acc[slot] = combine(model_key[slot].op, model_acc[slot], c.data);
        if ((c.child_set & ~model_arrival[slot]) == 16'd0) begin
          model_state[slot] = DONE;
          expect_result(slot);
        end
      end
    end else if (model_state[slot] == DONE && model_key[slot].tree == c.tree && model_key[slot].seq == c.seq) begin
      r.kind = RSP_LATE;
    end else begin
      r.kind = RSP_NACK_BUSY;
    end
    return r;
  endfunction

  function automatic void model_release(int slot);
    if (model_state[slot] == DONE) begin
      model_state[slot] = FREE;
    end
  endfunction

  // mostly the pool's own epoch, some stale, and two keys left mostly idle to time out
  function automatic contribution_t random_contribution();
    contribution_t c;
    int k;
    int children;
    k = $urandom_range(13);
    if ($urandom_range(99) < 3) begin
      k = 14 + $urandom_range(1);
    end
    c = pool[k];
    children = $countones(c.child_set);
    c.child = 4'($urandom_range(children - 1));
    if ($urandom_range(99) < 5) begin
      c.epoch = c.epoch + 8'd1;
    end
    for (int lane = 0; lane < 8; lane++) begin
      c.data[32*lane +: 32] = $urandom();
    end
    return c;
  endfunction

  // output checks
  function automatic void check_abort(rsp_record_t got);
    int slot;
    slot = -1;
    for (int i = 0; i < SLOTS; i++) begin
      if (model_state[i] == ACTIVE && model_key[i].tree == got.tree && model_key[i].seq == got.seq) begin
        slot = i;
      end
    end
    if (slot < 0 || got.port != 1'b0 || got.child != 4'd0) begin
      $display("ERROR abort of tree %0d seq %0d, which is not active", got.tree, got.seq);
      errors++;
      return;
    end
    // the age clock ticks every 16 cycles, so an abort needs timeout * 16 idle cycles at least
    if (cycle - model_touched[slot] < 16 * int'(timeout)) begin
      $display("ERROR abort of tree %0d seq %0d after %0d idle cycles", got.tree, got.seq, cycle - model_touched[slot]);
      errors++;
    end
    if (aborts_checked >= aborts_allowed) begin
      $display("ERROR abort of tree %0d seq %0d without a grant", got.tree, got.seq);
      errors++;
    end
    model_state[slot] = FREE;
    grants_outstanding--;
    aborts_checked++;
  endfunction

  function automatic void check_record(rsp_record_t got);
    rsp_record_t want;
    entry_t entry;
    if (got.kind == RSP_ABORT) begin
      check_abort(got);
      return;
    end
    while (issued.size() != 0 && issued[0].release_entry) begin
      entry = issued.pop_front();
      model_release(entry.slot);
    end
    if (issued.size() == 0) begin
      $display("ERROR unexpected record %h", got);
      errors++;
      return;
    end
    entry = issued.pop_front();
    want = model_contribution(entry.contribution, entry.port);
    if (got != want) begin
      $display("ERROR record kind %0d port %0d tree %0d child %0d seq %0d, expected kind %0d port %0d tree %0d child %0d seq %0d",
               got.kind, got.port, got.tree, got.child, got.seq, want.kind, want.port, want.tree, want.child, want.seq);
      errors++;
    end
    records_checked++;
  endfunction

  function automatic void check_result(result_bus_t got);
    int found;
    found = -1;
    for (int i = 0; i < expected_results.size(); i++) begin
      if (expected_results[i].tree == got.tree && expected_results[i].seq == got.seq) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      $display("ERROR unexpected result tree %0d seq %0d", got.tree, got.seq);
      errors++;
      return;
    end
    if (got != expected_results[found]) begin
      $display("ERROR result tree %0d seq %0d: got %h", got.tree, got.seq, got);
      $display("      expected                   %h", expected_results[found]);
      errors++;
    end
    expected_results.delete(found);
    results_checked++;
    if (release_results) begin
      pending_release.push_back(int'(got.slot));
    end
  endfunction

  // one cycle of stimulus, driven at the falling edge
  always @(negedge clk) begin
    if (running) begin
      bit pop;
      int pick;
      int room;
      int written[$];
      contribution_t c;

      written.delete();
      cycle++;
      if (rsp_valid) begin
        check_record(rsp_record_t'(rsp_word));
      end
      if (res_bus.valid && res_free && !res_stop) begin
        check_result(res_bus);
      end

      // pop rule as the head predicts it: the oldest entry whose slot differs from the last popped
      pick = -1;
      foreach (shadow[i]) begin
        if (pick < 0 && !(last_valid && shadow[i] == last_slot)) begin
          pick = i;
        end
      end
      // a gap in the last cycle leaves this one without a pop
      if (gap_last && pick >= 0) begin
        gaps_held++;
      end
      pop = (pick >= 0) && !gap_last;
      if (pop != dut.u_queue.pop) begin
        $display("ERROR queue pop %0d, shadow predicts %0d", dut.u_queue.pop, pop);
        errors++;
      end
      if (shadow.size() != 0 && !pop) begin
        interlock_bubbles++;
      end
      if (pick > 0) begin
        overtakes++;
      end
      if (dut.u_optable.slot_held != '0) begin
        held_seen++;
      end
      room = QUEUE_DEPTH - shadow.size() + int'(pop);
      if (ignore_shadow) begin
        room = 3;
      end

      bus0 = '0;
      bus1 = '0;
      // the head withholds dispatch while the slice asks for empty cycles
      if (withhold || (honor_idle_request && idle_request)) begin
        room = 0;
      end
      if (room > 0 && pending0.size() != 0) begin
        c = pending0.pop_front();
        queued.push_back('{1'b0, 1'b0, slot_of(c), c});
        sent_count++;
        if (bad_input && sent_count == 1) begin
          c.data[5] = !c.data[5];
        end
        bus0.valid[SLICE] = 1'b1;
        bus0.slot = 7'(slot_of(c));
        bus0.tree = c.tree;
        bus0.epoch = c.epoch;
        bus0.seq = c.seq;
        bus0.child = c.child;
        bus0.child_set = c.child_set;
        bus0.parent = c.parent;
        bus0.op = c.op;
        bus0.dtype = c.dtype;
        bus0.data = c.data;
        written.push_back(slot_of(c));
        room--;
      end
      if (room > 0 && pending1.size() != 0) begin
        c = pending1.pop_front();
        queued.push_back('{1'b0, 1'b1, slot_of(c), c});
        sent_count++;
        bus1.valid[SLICE] = 1'b1;
        bus1.slot = 7'(slot_of(c));
        bus1.tree = c.tree;
        bus1.epoch = c.epoch;
        bus1.seq = c.seq;
        bus1.child = c.child;
        bus1.child_set = c.child_set;
        bus1.parent = c.parent;
        bus1.op = c.op;
        bus1.dtype = c.dtype;
        bus1.data = c.data;
        written.push_back(slot_of(c));
        room--;
      end
      if (room > 0 && pending_release.size() != 0) begin
        int slot;
        slot = pending_release.pop_front();
        queued.push_back('{1'b1, 1'b0, slot, c});
        bus0.release_valid = 1'b1;
        bus0.release_slice = SLICE;
        bus0.release_slot = 7'(slot);
        written.push_back(slot);
      end

      // gaps ride on bus 1's release fields, for this slice or another
      gap_last = 1'b0;
      if (send_gaps && $urandom_range(99) < 10) begin
        gap_last = 1'b1;
        bus1.release_valid = 1'b1;
        bus1.release_slice = SLICE;
        bus1.release_slot = 7'($urandom_range(127));
      end else if (send_gaps && $urandom_range(99) < 10) begin
        bus1.release_valid = 1'b1;
        bus1.release_slice = 3'(SLICE + $urandom_range(1, 7));
        bus1.release_slot = 7'($urandom_range(127));
      end

      if (pop) begin
        last_slot = shadow[pick];
        shadow.delete(pick);
        issued.push_back(queued[pick]);
        queued.delete(pick);
      end
      last_valid = pop;
      foreach (written[i]) begin
        shadow.push_back(written[i]);
      end
    end
  end

  // controls change just after the rising edge, away from the checks at the falling edge
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic drain();
    while (pending0.size() != 0 || pending1.size() != 0 || pending_release.size() != 0 || shadow.size() != 0) begin
      @(posedge clk);
    end
    cycles(12);
  endtask

  function automatic void check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endfunction

  // test sequence
  initial begin
    logic [15:0] seq_a;
    logic [15:0] seq_b;
    logic [15:0] seq;
    int slot_a;
    int slots[$];
    int results_before;
    int busy_start;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bad_input = $test$plusargs("bad_input");
    ignore_shadow = $test$plusargs("ignore_shadow");
    foreach (model_state[i]) begin
      model_state[i] = FREE;
    end
    cycles(4);
    rst_n = 1'b1;
    running = 1'b1;
    cycles(2);

    // allocate, add, duplicate, busy, completion, late
    seq_a = seq_for_slice(8'd3, 16'd100);
    slot_a = slot_of(make(8'd3, 8'd1, seq_a, 0, 16'h0007, 8'd9, OP_SUM, 1));
    seq_b = seq_for_slot(8'd40, slot_hash(8'd3, seq_a));
    pending0.push_back(make(8'd3, 8'd1, seq_a, 0, 16'h0007, 8'd9, OP_SUM, 1));
    pending1.push_back(make(8'd3, 8'd1, seq_a, 1, 16'h0007, 8'd9, OP_SUM, 1));
    cycles(3);
    pending0.push_back(make(8'd3, 8'd1, seq_a, 1, 16'h0007, 8'd9, OP_SUM, 1));
    pending1.push_back(make(8'd40, 8'd1, seq_b, 0, 16'h0003, 8'd2, OP_SUM, 2));
    cycles(1);
    pending0.push_back(make(8'd3, 8'd2, seq_a, 2, 16'h0007, 8'd9, OP_SUM, 1));
    cycles(5);
    pending1.push_back(make(8'd3, 8'd1, seq_a, 2, 16'h0007, 8'd9, OP_SUM, 1));
    cycles(1);
    pending0.push_back(make(8'd3, 8'd1, seq_a, 0, 16'h0007, 8'd9, OP_SUM, 1));
    pending1.push_back(make(8'd40, 8'd1, seq_b, 1, 16'h0003, 8'd2, OP_SUM, 2));
    drain();
    check(model_state[slot_a] == DONE, "operation A not complete in the model");
    check(results_checked == 1, "operation A result not seen");
    check(busy == 1'b1, "sts_busy low with a done slot");

    // release, then the colliding key takes the slot
    pending_release.push_back(slot_a);
    pending0.push_back(make(8'd40, 8'd1, seq_b, 0, 16'h0003, 8'd2, OP_SUM, 2));
    pending1.push_back(make(8'd40, 8'd1, seq_b, 1, 16'h0003, 8'd2, OP_SUM, 2));
    drain();
    check(results_checked == 1, "release overtook the contributions of its cycle");
    pending_release.push_back(slot_a);
    drain();
    pending0.push_back(make(8'd40, 8'd1, seq_b, 0, 16'h0003, 8'd2, OP_SUM, 2));
    pending1.push_back(make(8'd40, 8'd1, seq_b, 1, 16'h0003, 8'd2, OP_SUM, 2));
    drain();
    check(results_checked == 2, "reused slot gave no result");
    pending_release.push_back(slot_a);
    drain();

    // one slot fed on both buses every cycle
    seq = seq_for_slice(8'd7, 16'd500);
    for (int child = 0; child < 16; child++) begin
      if (child % 2 == 0) begin
        pending0.push_back(make(8'd7, 8'd3, seq, child, 16'hffff, 8'd11, OP_SUM, 3));
      end else begin
        pending1.push_back(make(8'd7, 8'd3, seq, child, 16'hffff, 8'd11, OP_SUM, 3));
      end
      if (child == 6) begin
        pending1.push_back(make(8'd7, 8'd3, seq, 2, 16'hffff, 8'd11, OP_SUM, 3));
      end
    end
    drain();
    check(interlock_bubbles > 8, "no interlock seen on a stream to one slot");
    check(results_checked == 3, "stream to one slot gave no result");
    pending_release.push_back(slot_of(make(8'd7, 8'd3, seq, 0, 16'hffff, 8'd11, OP_SUM, 3)));
    drain();

    // two, three and four slots in turn, one sum per slot
    for (int ways = 2; ways <= 4; ways++) begin
      slots.delete();
      seq = 16'd1000 + 16'(ways * 200);
      for (int way = 0; way < ways; way++) begin
        seq = seq_for_slice(8'd9, seq + 16'd1);
        slots.push_back(int'(seq));
      end
      for (int child = 0; child < 8; child++) begin
        for (int way = 0; way < ways; way++) begin
          if ((child * ways + way) % 2 == 0) begin
            pending0.push_back(make(8'd9, 8'd1, 16'(slots[way]), child, 16'h00ff, 8'(way), OP_SUM, 4 + way));
          end else begin
            pending1.push_back(make(8'd9, 8'd1, 16'(slots[way]), child, 16'h00ff, 8'(way), OP_SUM, 4 + way));
          end
        end
      end
      drain();
      for (int way = 0; way < ways; way++) begin
        pending_release.push_back(slot_of(make(8'd9, 8'd1, 16'(slots[way]), 0, 16'h00ff, 8'd0, OP_SUM, 0)));
      end
      drain();
    end
    check(results_checked == 12, "round-robin streams gave the wrong result count");

    // results held while the result bus is not free
    res_free = 1'b0;
    results_before = results_checked;
    seq = 16'd3000;
    slots.delete();
    for (int operation = 0; operation < 5; operation++) begin
      seq = seq_for_slice(8'd20, seq + 16'd1);
      slots.push_back(int'(seq));
      pending0.push_back(make(8'd20, 8'd4, seq, 0, 16'h0003, 8'(30 + operation), 2'(operation % 3), 10 + operation));
      pending1.push_back(make(8'd20, 8'd4, seq, 1, 16'h0003, 8'(30 + operation), 2'(operation % 3), 10 + operation));
    end
    drain();
    cycles(20);
    check(result_waiting == 1'b1, "sts_result_waiting low with results waiting");
    check(held_seen > 0, "no result was held");
    check(results_checked == results_before, "a result left while the bus was not free");
    res_free = 1'b1;
    res_stop = 1'b1;
    cycles(5);
    check(results_checked == results_before, "a result left while stopped");
    res_stop = 1'b0;
    cycles(40);
    check(results_checked == results_before + 5, "held results were not all delivered");
    check(dut.u_optable.slot_held == '0, "held flags left set");
    foreach (slots[i]) begin
      pending_release.push_back(slot_of(make(8'd20, 8'd4, 16'(slots[i]), 0, 16'h0003, 8'd0, OP_SUM, 0)));
    end
    drain();

    // abort by timeout, only with a grant
    seq = seq_for_slice(8'd50, 16'd7000);
    timeout = 16'd2;
    scan_enable = 1'b1;
    pending0.push_back(make(8'd50, 8'd6, seq, 0, 16'h0003, 8'd1, OP_SUM, 20));
    drain();
    cycles(400);
    check(aborts_checked == 0, "abort without a grant");
    cycles(1);
    abort_grant = 1'b1;
    aborts_allowed++;
    grants_outstanding++;
    cycles(1);
    abort_grant = 1'b0;
    cycles(400);
    check(aborts_checked == 1, "timed-out slot was not aborted");
    check(dut.u_optable.grants == 2'd0, "abort grant not used");
    scan_enable = 1'b0;
    pending0.push_back(make(8'd50, 8'd6, seq, 1, 16'h0003, 8'd1, OP_SUM, 21));
    pending1.push_back(make(8'd50, 8'd6, seq, 0, 16'h0003, 8'd1, OP_SUM, 21));
    drain();
    check(results_checked == results_before + 6, "aborted slot did not restart");
    pending_release.push_back(slot_of(make(8'd50, 8'd6, seq, 0, 16'h0003, 8'd1, OP_SUM, 0)));
    drain();

    // a scan that reads a slot in the cycle after a contribution refreshed it
    seq = seq_for_slice(8'd51, 16'd7500);
    slot_a = slot_of(make(8'd51, 8'd6, seq, 0, 16'h0007, 8'd1, OP_SUM, 0));
    pending0.push_back(make(8'd51, 8'd6, seq, 0, 16'h0007, 8'd1, OP_SUM, 22));
    drain();
    scan_enable = 1'b1;
    cycles(200);
    abort_grant = 1'b1;
    aborts_allowed++;
    grants_outstanding++;
    cycles(1);
    abort_grant = 1'b0;
    while (dut.u_optable.scan_pointer != 7'(slot_a - 1)) begin
      cycles(1);
    end
    pending0.push_back(make(8'd51, 8'd6, seq, 1, 16'h0007, 8'd1, OP_SUM, 22));
    cycles(4);
    check(aborts_checked == 1, "slot aborted just after a contribution refreshed it");
    cycles(400);
    check(aborts_checked == 2, "refreshed slot was not aborted later");

    // a period of 1,024 cycles with fewer than eight scans raises the idle request; the period
    // running when the load starts may already hold eight, so the first request can take two
    // periods, and the next comes one period after the drop
    scan_enable = 1'b1;
    timeout = 16'hffff;
    // two grants, since the request waits for eight scans
    for (int k = 0; k < 2; k++) begin
      abort_grant = 1'b1;
      aborts_allowed++;
      grants_outstanding++;
      cycles(1);
      abort_grant = 1'b0;
    end
    seq_a = seq_for_slice(8'd70, 16'd9000);
    seq_b = seq_for_slice(8'd70, seq_a + 16'd1);
    for (int i = 0; i < 1700; i++) begin
      pending0.push_back(make(8'd70, 8'd1, seq_a, i % 16, 16'hffff, 8'd3, OP_SUM, 30));
      pending0.push_back(make(8'd70, 8'd1, seq_b, i % 16, 16'hffff, 8'd3, OP_SUM, 31));
    end
    busy_start = cycle;
    while (!idle_request && cycle - busy_start < 2100) begin
      cycles(1);
    end
    check(idle_request == 1'b1, "idle request did not rise");
    for (int round = 0; round < 2; round++) begin
      withhold = 1'b1;
      busy_start = cycle;
      while (idle_request && cycle - busy_start < 40) begin
        cycles(1);
      end
      check(idle_request == 1'b0, "idle request did not drop");
      check(cycle - busy_start >= 8, "idle request dropped before 8 empty cycles");
      withhold = 1'b0;
      if (round == 0) begin
        busy_start = cycle;
        while (!idle_request && cycle - busy_start < 1100) begin
          cycles(1);
        end
        check(idle_request == 1'b1, "idle request did not rise one period after the drop");
        check(cycle - busy_start >= 1024, "idle request rose early");
      end
    end
    drain();
    check(idle_request == 1'b0, "idle request rose again");
    pending_release.push_back(slot_of(make(8'd70, 8'd1, seq_a, 0, 16'hffff, 8'd3, OP_SUM, 0)));
    pending_release.push_back(slot_of(make(8'd70, 8'd1, seq_b, 0, 16'hffff, 8'd3, OP_SUM, 0)));
    drain();

    // random traffic over colliding keys, with held results, releases and aborts
    release_results = 1'b1;
    honor_idle_request = 1'b1;
    send_gaps = 1'b1;
    timeout = 16'd3;
    for (int k = 0; k < 8; k++) begin
      seq = seq_for_slice(8'(60 + k), 16'(11000 + 40 * k));
      pool[2 * k] = make(8'(60 + k), 8'd2, seq, 0, 16'((1 << $urandom_range(4, 1)) - 1), 8'(k), 2'($urandom_range(2)), 0);
      seq = seq_for_slot(8'(120 + k), slot_hash(8'(60 + k), seq));
      pool[2 * k + 1] = make(8'(120 + k), 8'd2, seq, 0, 16'((1 << $urandom_range(4, 1)) - 1), 8'(k + 8), 2'($urandom_range(2)), 0);
    end
    for (int step = 0; step < 4000; step++) begin
      if (pending0.size() < 2 && $urandom_range(99) < 45) begin
        pending0.push_back(random_contribution());
      end
      if (pending1.size() < 2 && $urandom_range(99) < 45) begin
        pending1.push_back(random_contribution());
      end
      res_free = ($urandom_range(99) < ((step < 2000) ? 75 : 30));
      res_stop = ($urandom_range(99) < 5);
      abort_grant = 1'b0;
      if (grants_outstanding < 2 && $urandom_range(99) < 3) begin
        abort_grant = 1'b1;
        aborts_allowed++;
        grants_outstanding++;
      end
      cycles(1);
    end
    abort_grant = 1'b0;
    res_free = 1'b1;
    res_stop = 1'b0;
    drain();
    cycles(100);
    drain();

    running = 1'b0;
    cycles(2);
    foreach (issued[i]) begin
      if (!issued[i].release_entry) begin
        $display("ERROR no record for tree %0d seq %0d child %0d", issued[i].contribution.tree,
                 issued[i].contribution.seq, issued[i].contribution.child);
        errors++;
      end
    end
    check(expected_results.size() == 0, "results missing");
    check(overtakes > 0, "no entry passed an entry of the slot popped before it");
    check(gaps_held > 0, "no gap held back a pop");
    $display("contributions %0d, records %0d, results %0d, aborts %0d, interlock bubbles %0d, overtakes %0d, held cycles %0d, pops held by a gap %0d",
             sent_count, records_checked, results_checked, aborts_checked, interlock_bubbles, overtakes, held_seen, gaps_held);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "slice smoke test failed");
    end
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (time-out)");
    $fatal(1, "slice smoke test timed out");
  end

endmodule
