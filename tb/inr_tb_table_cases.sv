  // stage an entry and commit it, leaving the model as it was
  task tree_commit_unmodelled(bit [7:0] tree, bit [63:0] word);
    bit [31:0] ignored;
    bit error;
    bit done;
    apb_write(ADDRESS_TREE_INDEX, {24'd0, tree});
    apb_write(ADDRESS_TREE_LO, word[31:0]);
    apb_write(ADDRESS_TREE_HI, word[63:32]);
    apb_access(1'b1, ADDRESS_TREE_CMD, 32'd1, ignored, error, done);
    if (!done || error) begin
      fail($sformatf("commit of tree %0d: done %0d error %0d, expected no error", tree, done, error));
    end
  endtask

  // tree-table commits against completions
  task test_table_cases();
    bit [7:0] tree;
    bit [7:0] filler;
    bit [15:0] mark;
    bit [15:0] seq;
    bit [63:0] word;
    tree_entry_t entry;

    // read-modify-write in the tree's own epoch, across a completion
    tree = 8'd232;
    tree_setup(tree, OP_SUM, TYPE_INT32, 8'd1, 16'h0001, claim_mark(tree, 8, 16'd0, 1'b0));
    mark = model.mark(tree);
    tree_read(tree, word);
    if (word != model.table_state.word(tree)) begin
      fail($sformatf("tree %0d reads %016h, expected %016h", tree, word, model.table_state.word(tree)));
    end
    send_child(1'b0, tree, mark + 16'd1, 0, KIND_ACK);
    wait_quiet(500);
    entry = tree_entry_t'(word);
    entry.parent = entry.parent + 8'd1;
    tree_commit(tree, 64'(entry));
    tree_check(tree);
    send_child(1'b0, tree, mark + 16'd1, 0, KIND_LATE);
    send_child(1'b1, tree, mark + 16'd1, 0, KIND_LATE);
    wait_quiet(500);
    wait_cycles(64);
    send_child(1'b1, tree, mark + 16'd2, 0, KIND_ACK);
    wait_quiet(500);

    // pause: the entry is disabled in its own epoch while its completion waits behind a full
    // egress, and enabled again from a word read before that completion's mark update.
    // The model takes the disabling commit once the result has left, which gives the same
    // entry, because a commit of a live tree in its own epoch leaves mark and window alone.
    tree = 8'd233;
    filler = 8'd234;
    tree_setup(tree, OP_SUM, TYPE_FP32, 8'd3, 16'h0003, claim_mark(tree, 8, 16'd0, 1'b0));
    tree_setup(filler, OP_MIN, TYPE_INT32, 8'd4, 16'h0001, claim_mark(filler, 8, 16'd0, 1'b0));
    mark = model.mark(tree);
    seq = mark + 16'd1;
    result_ready_mode = 1;
    for (int step = 1; step <= 5; step++) begin
      send_child(1'(step % 2), filler, model.mark(filler) + 16'(step), 0, KIND_ACK);
    end
    wait_cycles(40);
    send_child(1'b0, tree, seq, 0, KIND_ACK);
    send_child(1'b1, tree, seq, 1, KIND_ACK);
    wait_cycles(40);
    entry = tree_entry_t'(model.table_state.word(tree));
    entry.valid = 1'b0;
    tree_commit_unmodelled(tree, 64'(entry));
    tree_read(tree, word);
    if (word != 64'(entry)) begin
      fail($sformatf("tree %0d reads %016h with its completion held, expected %016h", tree, word,
                     64'(entry)));
    end
    result_ready_mode = 0;
    wait_quiet(2000);
    if (model.commit(tree, 64'(entry))) begin
      fail($sformatf("model refused the commit of tree %0d", tree));
    end
    word[0] = 1'b1;
    tree_commit(tree, word);
    tree_check(tree);
    send_child(1'b0, tree, seq, 1, KIND_LATE);
    send_child(1'b1, tree, seq, 0, KIND_LATE);
    wait_quiet(500);
    wait_cycles(64);
    send_operation(tree, seq + 16'd1, KIND_ACK);
    wait_quiet(500);

    // the first enable after reset keeps the reset epoch and takes the staged mark
    tree = 8'd235;
    if (model.table_state.word(tree) != '0 || model.table_state.live[tree]) begin
      fail($sformatf("tree %0d has been committed since the reset", tree));
    end
    tree_setup(tree, OP_MAX, TYPE_FP32, 8'd0, 16'h0001, claim_mark(tree, 8, 16'd0, 1'b1));
    tree_check(tree);
    mark = model.mark(tree);
    send_child(1'b1, tree, mark + 16'd1, 0, KIND_ACK);
    send_child(1'b0, tree, mark, 0, KIND_LATE);
    wait_quiet(500);

    // an epoch change takes the staged mark; a tree stays live when it is disabled, so an enable
    // in the same epoch keeps the mark of the epoch change, and a second epoch change with a mark
    // less than eight on is refused though the tree is disabled
    tree = 8'd236;
    tree_setup(tree, OP_SUM, TYPE_BF16, 8'd7, 16'h0001, claim_mark(tree, 8, 16'd0, 1'b0));
    send_child(1'b0, tree, model.mark(tree) + 16'd1, 0, KIND_ACK);
    wait_quiet(500);
    tree_move(tree, 8'd8, claim_mark(tree, 8, model.mark(tree), 1'b1));
    tree_check(tree);
    mark = model.mark(tree);
    send_child(1'b1, tree, mark + 16'd1, 0, KIND_ACK);
    send(1'b0, tree, 8'd7, mark + 16'd2, 4'd0, random_data(TYPE_BF16), KIND_NACK_EPOCH);
    wait_quiet(500);
    entry = tree_entry_t'(model.table_state.word(tree));
    entry.valid = 1'b0;
    entry.epoch = 8'd9;
    entry.mark = claim_mark(tree, 8, entry.mark, 1'b1);
    tree_commit(tree, 64'(entry));
    entry.valid = 1'b1;
    entry.mark = claim_mark(tree, 8, entry.mark, 1'b1);
    tree_commit(tree, 64'(entry));
    tree_epoch[tree] = 8'd9;
    tree_check(tree);
    mark = model.mark(tree);
    send_child(1'b0, tree, mark + 16'd1, 0, KIND_ACK);
    send_child(1'b1, tree, mark, 0, KIND_LATE);
    wait_quiet(500);
    entry = tree_entry_t'(model.table_state.word(tree));
    entry.valid = 1'b0;
    tree_commit(tree, 64'(entry));
    entry.epoch = 8'd10;
    entry.mark = entry.mark + 16'd3;
    tree_commit(tree, 64'(entry));
    tree_check(tree);
  endtask

  // one slot for each tree, with one of its two children missing
  task timeout_setup(bit [7:0] trees[$], bit [9:0] indices[$]);
    foreach (trees[k]) begin
      tree_setup(trees[k], OP_SUM, TYPE_INT32, 8'd1, 16'h0003, seq_for_index(trees[k], indices[k]) - 16'd1);
    end
  endtask

  task timeout_open(bit [7:0] trees[$], output longint acked[$]);
    int tags[$];
    foreach (trees[k]) begin
      tags.push_back(queue_beat(1'b0, trees[k], 8'd1, next_seq[trees[k]], 4'd0, random_data(TYPE_INT32),
                                KIND_ACK));
    end
    wait_tag(tags[tags.size() - 1]);
    acked.delete();
    foreach (tags[k]) begin
      acked.push_back(tag_edge[tags[k]]);
    end
  endtask

  // each ABORT must come between 16 T and 16 (T + 1) + 160 cycles after its slot's ACK, and the
  // watch lasts past the later bound, so that a missing ABORT fails the run
  task timeout_watch(bit [15:0] timeout, bit [7:0] trees[$], bit [9:0] indices[$], longint acked[$]);
    longint aborted[$];
    longint earliest;
    longint deadline;
    longint lower;
    longint upper;
    int remaining;
    lower = 16 * longint'(timeout);
    upper = 16 * (longint'(timeout) + 1) + 160;
    earliest = acked[0];
    deadline = 0;
    foreach (acked[k]) begin
      aborted.push_back(-1);
      earliest = acked[k] < earliest ? acked[k] : earliest;
      deadline = acked[k] + upper + 64 > deadline ? acked[k] + upper + 64 : deadline;
    end

    // idle until shortly before the lower bound, then look after every sample
    if (earliest + lower - 2000 > cycle) begin
      #(real'(earliest + lower - 2000 - cycle) * period_ns);
    end
    remaining = trees.size();
    while (remaining > 0 && cycle < deadline) begin
      @(negedge bus.clk);
      #0.01;
      foreach (indices[k]) begin
        if (aborted[k] < 0 && model.slot_state[indices[k]] != SLOT_ACTIVE) begin
          aborted[k] = cycle + 1;
          remaining--;
        end
      end
    end

    foreach (trees[k]) begin
      if (aborted[k] < 0) begin
        fail($sformatf("TIMEOUT %04h: no ABORT for tree %0d seq %0d (slot %0d) by edge %0d, %0d cycles after its ACK at edge %0d, bound %0d",
                       timeout, trees[k], next_seq[trees[k]], indices[k], cycle, cycle - acked[k], acked[k], upper));
      end else begin
        $display("timeout_limit: TIMEOUT %04h tree %0d seq %0d slot %0d: ABORT %0d cycles after its ACK, bounds %0d to %0d",
                 timeout, trees[k], next_seq[trees[k]], indices[k], aborted[k] - acked[k], lower, upper);
        if (aborted[k] - acked[k] < lower || aborted[k] - acked[k] > upper) begin
          fail($sformatf("TIMEOUT %04h: ABORT for tree %0d seq %0d %0d cycles after its ACK, outside %0d to %0d",
                         timeout, trees[k], next_seq[trees[k]], aborted[k] - acked[k], lower, upper));
        end
      end
    end
  endtask

  // the longest timeouts: one slot at 0xffff, then eight slots of slice 0, 16 slots apart, at
  // 0xfffa, where a due window shorter than one scanner pass would miss at least two of them.
  // The eight are opened under 0xffff, 1,500 cycles after the first, and the timeout is lowered
  // once the first slot's bound has passed and about 500 cycles before they fall due at 0xfffa,
  // so that both cases share one wait of 2^20 cycles.
  task test_timeout_limit();
    bit [7:0] single[$];
    bit [9:0] single_index[$];
    longint single_acked[$];
    bit [7:0] spread[$];
    bit [9:0] spread_index[$];
    longint spread_acked[$];
    power_on_reset();
    set_scanner(1'b1, 16'hffff);
    single = '{8'd5};
    single_index = '{10'h155};
    for (int k = 0; k < 8; k++) begin
      spread.push_back(8'(40 + k));
      spread_index.push_back(10'((16 * k + 5) << 3));
    end
    timeout_setup(single, single_index);
    timeout_setup(spread, spread_index);
    timeout_open(single, single_acked);
    wait_cycles(1500);
    timeout_open(spread, spread_acked);
    timeout_watch(16'hffff, single, single_index, single_acked);
    set_scanner(1'b1, 16'hfffa);
    timeout_watch(16'hfffa, spread, spread_index, spread_acked);
  endtask
