  // a mark that puts the next eight sequences of the tree on one aligned block of eight slots,
  // one slot in each slice
  function bit [15:0] mark_on_block(bit [7:0] tree, bit [9:0] block, bit [5:0] page);
    bit [9:0] fold;
    fold = {tree[1:0], tree} ^ {4'd0, page};
    return {page, block ^ (fold & ~10'd7)} - 16'd1;
  endfunction

  // the next eight sequences of a one-child tree, alternating ports
  task send_block(bit [7:0] tree, int expect_kind);
    bit [15:0] mark;
    int tag;
    mark = model.mark(tree);
    tag = 0;
    for (int step = 1; step <= WINDOW; step++) begin
      tag = queue_beat(1'(step % 2), tree, tree_epoch[tree], mark + 16'(step), 4'd0,
                       random_data(tree_dtype[tree]), expect_kind);
    end
    wait_tag(tag);
  endtask

  // the backstop of one slice: both ports repeat a child of two open operations in the slice,
  // so its queue pops in every cycle until the slice asks for empty cycles. The period that is
  // running when the load starts may already hold eight scans, so the request can take two
  // periods of 1,024 cycles.
  task idle_request_round(int slice, bit [7:0] tree_a, bit [7:0] tree_b);
    bit [15:0] seq_a;
    bit [15:0] seq_b;
    longint start;
    longint accept_before;
    longint gap_start;
    int withholds;
    seq_a = seq_in_slice(tree_a, slice);
    seq_b = seq_in_slice(tree_b, slice);
    send_child(1'b0, tree_a, seq_a, 0, KIND_ACK);
    send_child(1'b1, tree_b, seq_b, 0, KIND_ACK);
    start = cycle;
    withholds = 0;
    gap_start = 0;
    while (cycle < start + 2100 && !(withholds > 0 && last_accept_edge > gap_start)) begin
      if (send_queue[0].size() < 4) begin
        void'(queue_beat(1'b0, tree_a, tree_epoch[tree_a], seq_a, 4'd0, random_data(tree_dtype[tree_a]), KIND_DUP));
      end
      if (send_queue[1].size() < 4) begin
        void'(queue_beat(1'b1, tree_b, tree_epoch[tree_b], seq_b, 4'd0, random_data(tree_dtype[tree_b]), KIND_DUP));
      end
      accept_before = last_accept_edge;
      @(posedge bus.clk);
      if (cycle - last_accept_edge == 8) begin
        withholds++;
        gap_start = last_accept_edge;
      end
      // a withhold lasts while six queued entries pop and then eight empty cycles pass
      if (last_accept_edge - accept_before >= 8 && last_accept_edge - accept_before < 14) begin
        fail($sformatf("ingress gap of %0d cycles on hot slice %0d, below 14", last_accept_edge - accept_before,
                       slice));
      end
    end
    if (withholds == 0) begin
      fail($sformatf("slice %0d did not ask for empty cycles in %0d cycles of pops", slice, cycle - start));
    end
    send_queue[0].delete();
    send_queue[1].delete();
    wait_quiet(2000);
    send_child(1'b1, tree_a, seq_a, 1, KIND_ACK);
    send_child(1'b0, tree_b, seq_b, 1, KIND_ACK);
  endtask

  // both ports and a release write one slice queue in one cycle: three cycles of two
  // contributions build the queue up, then both ports send together in every other cycle, which
  // holds it at two or three entries while the release of an operation of the slice comes in
  task queue_write_round(int slice, int shift, int rotate, bit [7:0] tree_a, bit [7:0] tree_b, bit [7:0] single);
    bit [15:0] seq_a;
    bit [15:0] seq_b;
    bit [15:0] seq_single;
    int tag;
    wait_quiet(500);
    seq_a = seq_in_slice(tree_a, slice);
    seq_b = seq_in_slice(tree_b, slice);
    seq_single = seq_in_slice(single, slice);
    tag = 0;
    for (int step = 1; step <= WINDOW; step++) begin
      bit [15:0] seq;
      seq = model.mark(single) + 16'(step);
      if (seq != seq_single) begin
        tag = queue_beat(1'(step % 2), single, tree_epoch[single], seq, 4'd0, random_data(tree_dtype[single]),
                         KIND_ACK);
      end
    end
    wait_tag(tag);
    send_child(1'b0, tree_a, seq_a, 0, KIND_ACK);
    send_child(1'b1, tree_b, seq_b, 0, KIND_ACK);
    // a repeated child moves the queue's read position
    for (int beat = 0; beat < rotate; beat++) begin
      send(1'b0, tree_a, tree_epoch[tree_a], seq_a, 4'd0, random_data(tree_dtype[tree_a]), KIND_DUP);
    end
    wait_quiet(500);
    tag = queue_beat(1'(shift % 2), single, tree_epoch[single], seq_single, 4'd0,
                     random_data(tree_dtype[single]), KIND_ACK);
    wait_tag(tag);
    // the far pairs see the release later, and their response entries run out sooner
    wait_cycles(4 + shift + (slice % 4 >= 2 ? 8 : 0));
    for (int beat = 0; beat < 3; beat++) begin
      void'(queue_beat(1'b0, tree_a, tree_epoch[tree_a], seq_a, 4'd0, random_data(tree_dtype[tree_a]), KIND_DUP));
      void'(queue_beat(1'b1, tree_b, tree_epoch[tree_b], seq_b, 4'd0, random_data(tree_dtype[tree_b]), KIND_DUP));
    end
    wait_cycles(4);
    for (int beat = 0; beat < 16; beat++) begin
      void'(queue_beat(1'b0, tree_a, tree_epoch[tree_a], seq_a, 4'd0, random_data(tree_dtype[tree_a]), KIND_DUP));
      void'(queue_beat(1'b1, tree_b, tree_epoch[tree_b], seq_b, 4'd0, random_data(tree_dtype[tree_b]), KIND_DUP));
      wait_cycles(2);
    end
    wait_quiet(500);
    send_child(1'b1, tree_a, seq_a, 1, KIND_ACK);
    send_child(1'b0, tree_b, seq_b, 1, KIND_ACK);
  endtask

  // releases wait behind a slice whose queue one slot keeps full; another key then takes every
  // released slot, so a release that reached a wrong slot shows as NACK_BUSY
  task release_backlog_round(int slice, bit [7:0] single, bit [7:0] probe, bit [7:0] stream);
    bit [15:0] mark;
    bit [15:0] seq_stream;
    bit [9:0] block;
    mark = model.mark(single);
    block = slot_index(single, mark + 16'd1) & ~10'd7;
    seq_stream = seq_in_slice(stream, slice);
    for (int step = 1; step <= WINDOW; step++) begin
      void'(queue_beat(1'(step % 2), single, tree_epoch[single], mark + 16'(step), 4'd0,
                       random_data(tree_dtype[single]), KIND_ACK));
    end
    for (int beat = 0; beat < 24; beat++) begin
      void'(queue_beat(1'b0, stream, tree_epoch[stream], seq_stream, 4'(beat % 15),
                       random_data(tree_dtype[stream]), -1));
      void'(queue_beat(1'b1, stream, tree_epoch[stream], seq_stream, 4'((beat + 7) % 15),
                       random_data(tree_dtype[stream]), -1));
    end
    wait_quiet(3000);
    // a new epoch, since a commit that keeps the epoch keeps the mark; the new mark is two
    // pages on, within the epoch change's distance
    tree_setup(probe, OP_SUM, TYPE_INT32, tree_epoch[probe] + 8'd1, 16'h0001,
               mark_on_block(probe, block, 6'(model.mark(probe) >> 10) + 6'd2));
    send_block(probe, KIND_ACK);
    wait_quiet(1000);
    send_child(1'b0, stream, seq_stream, 15, KIND_ACK);
    wait_quiet(500);
  endtask

  // completions in the pairs east of a pair, two a cycle, fill every slot of the result bus when
  // the pair's own result comes; it must leave within the 15 cycles of the result path, 16
  // cycles of waiting and the trip of the forced empty slot. The pair's beat follows the beats of
  // the first victim_after trees.
  task forced_slot_round(int pair, bit [7:0] trees[$], int victim_after);
    bit [15:0] late_seqs[$];
    bit [7:0] late_trees[$];
    bit [15:0] seq;
    int tag;
    int victim;
    int east;
    longint latency;
    east = 0;
    victim = 0;
    foreach (trees[i]) begin
      for (int slice = 0; slice < 8; slice++) begin
        seq = seq_in_slice(trees[i], slice);
        if (slice % 4 > pair) begin
          void'(queue_beat(1'(east % 2), trees[i], tree_epoch[trees[i]], seq, 4'd0,
                           random_data(tree_dtype[trees[i]]), KIND_ACK));
          east++;
        end else if (!(i == 0 && slice == pair)) begin
          late_trees.push_back(trees[i]);
          late_seqs.push_back(seq);
        end
      end
      if (i == victim_after) begin
        victim = queue_beat(1'b0, trees[0], tree_epoch[trees[0]], seq_in_slice(trees[0], pair), 4'd0,
                            random_data(tree_dtype[trees[0]]), KIND_ACK);
      end
    end
    result_slices.delete();
    result_edges.delete();
    result_order_on = 1'b1;
    wait_quiet(3000);
    result_order_on = 1'b0;
    latency = -1;
    foreach (result_slices[i]) begin
      if (latency < 0 && result_slices[i] % 4 == pair) begin
        latency = result_edges[i] - tag_edge[victim];
      end
    end
    $display("contention: result of pair %0d left %0d cycles after its beat, among %0d results of the pairs east of it",
             pair, latency, east);
    if (latency < 0 || latency > 40) begin
      fail($sformatf("result of pair %0d took %0d cycles while the pairs east of it sent %0d", pair, latency, east));
    end
    foreach (late_seqs[i]) begin
      tag = queue_beat(1'(i % 2), late_trees[i], tree_epoch[late_trees[i]], late_seqs[i], 4'd0,
                       random_data(tree_dtype[late_trees[i]]), KIND_ACK);
    end
    wait_tag(tag);
    wait_quiet(2000);
  endtask

  task test_contention();
    bit [7:0] tree_a;
    bit [7:0] tree_b;
    bit [7:0] single;
    bit [7:0] probe;
    bit [7:0] stream;
    bit [7:0] east_trees[$];
    bit [7:0] tree;
    bit [255:0] plus;
    bit [255:0] minus;
    int tag;
    power_on_reset();

    tree_a = 8'd160;
    tree_b = 8'd161;
    stream = 8'd162;
    single = 8'd170;
    probe = 8'd171;
    tree_setup(single, OP_SUM, TYPE_INT32, 8'd6, 16'h0001, claim_mark(single, 512, 16'd0, 1'b0));
    tree_setup(tree_a, OP_SUM, TYPE_INT32, 8'd3, 16'h0003, claim_mark(tree_a, 64, 16'd0, 1'b0));
    tree_setup(tree_b, OP_MAX, TYPE_INT32, 8'd4, 16'h0003, claim_mark(tree_b, 64, 16'd0, 1'b0));
    tree_setup(stream, OP_SUM, TYPE_FP32, 8'd5, 16'hffff, claim_mark(stream, 8, 16'd0, 1'b0));
    tree_setup(probe, OP_SUM, TYPE_INT32, 8'd7, 16'h0001, model.mark(single) + 16'd512);

    // three writes into one slice queue in a cycle, on every slice, with the scanner off so
    // that no abort grant holds a response entry
    for (int round = 0; round < 6; round++) begin
      for (int slice = 0; slice < 8; slice++) begin
        queue_write_round(slice, round % 2, round / 2, tree_a, tree_b, single);
      end
    end
    wait_quiet(1000);

    // the backstop on every slice
    set_scanner(1'b1, 65535);
    for (int slice = 0; slice < 8; slice++) begin
      idle_request_round(slice, tree_a, tree_b);
    end
    wait_quiet(1000);

    // releases held back by a full queue
    for (int round = 0; round < 6; round++) begin
      release_backlog_round((3 * round + 2) % 8, single, probe, stream);
    end

    // the forced empty slot of pairs 1 and 2
    for (int index = 0; index < 20; index++) begin
      tree = index < 12 ? 8'(180 + index) : 8'(204 + index - 12);
      tree_setup(tree, OP_SUM, TYPE_INT32, 8'(index), 16'h0001, claim_mark(tree, 16, 16'd0, 1'b0));
      east_trees.push_back(tree);
    end
    // pair 1's beat early among twenty trees, so that the east pairs keep the bus full for well
    // over 40 cycles after it
    forced_slot_round(1, east_trees, 1);
    forced_slot_round(2, east_trees[0:11], 6);

    // infinities of both signs, and a retry that meets the slot its own operation left done
    tree = 8'd200;
    tree_setup(tree, OP_SUM, TYPE_FP32, 8'd9, 16'h0003, claim_mark(tree, 8, 16'd0, 1'b0));
    for (int lane = 0; lane < 8; lane++) begin
      plus[32*lane +: 32] = 32'h7f800000;
      minus[32*lane +: 32] = lane % 2 == 0 ? 32'hff800000 : 32'h7f800000;
    end
    send(1'b0, tree, 8'd9, model.mark(tree) + 16'd1, 4'd0, plus, KIND_ACK);
    tag = queue_beat(1'b0, tree, 8'd9, model.mark(tree) + 16'd1, 4'd1, minus, KIND_ACK);
    void'(queue_beat(1'b1, tree, 8'd9, model.mark(tree) + 16'd1, 4'd0, plus, KIND_LATE));
    wait_tag(tag);
    wait_quiet(500);

    // an abort with the block otherwise idle
    set_scanner(1'b1, 3);
    send_child(1'b1, tree, model.mark(tree) + 16'd1, 1, KIND_ACK);
    wait_cycles(16 * 4 + 200);
    if (model.active_slots() != 0) begin
      fail("operation not aborted");
    end
    set_scanner(1'b1, 65535);
    wait_quiet(500);
    check_counters();
  endtask
