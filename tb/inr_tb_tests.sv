  // directed case utilities
  function bit [15:0] seq_in_slice(bit [7:0] tree, int slice);
    bit [15:0] seq;
    for (int step = 1; step <= WINDOW; step++) begin
      seq = model.mark(tree) + 16'(step);
      if (int'(slot_index(tree, seq) & 10'd7) == slice && !model.table_state.entries[tree].window[step-1]) begin
        return seq;
      end
    end
    return model.mark(tree) + 16'd1;
  endfunction

  // a sequence of tree whose slot is index, in the low 1,024 sequences
  function bit [15:0] seq_for_index(bit [7:0] tree, bit [9:0] index);
    return {6'd0, index ^ {tree[1:0], tree}};
  endfunction

  // every child of the tree's set, alternating ports
  task send_operation(bit [7:0] tree, bit [15:0] seq, int expect_kind);
    int tag;
    int port;
    port = random_range(0, 1);
    tag = 0;
    for (int child = 0; child < 16; child++) begin
      if (tree_child_set[tree][child]) begin
        tag = queue_beat(port[0], tree, tree_epoch[tree], seq, 4'(child), random_data(tree_dtype[tree]),
                         expect_kind);
        port = 1 - port;
      end
    end
    wait_tag(tag);
    wait_tag(tag - 1 > 0 ? tag - 1 : tag);
  endtask

  task send_child(bit port, bit [7:0] tree, bit [15:0] seq, int child, int expect_kind);
    send(port, tree, tree_epoch[tree], seq, 4'(child), random_data(tree_dtype[tree]), expect_kind);
  endtask

  // wait for the result to leave and the release to be certain
  task wait_release();
    wait_quiet(2000);
    wait_cycles(int'(model.release_margin) + 8);
  endtask

  // commit a tree from the bench copy with a new epoch and mark
  task tree_move(bit [7:0] tree, bit [7:0] epoch, bit [15:0] mark);
    bit [63:0] word;
    tree_entry_t entry;
    entry = tree_entry_t'(model.table_state.word(tree));
    word = make_entry(1'b1, tree_op[tree], tree_dtype[tree], epoch, tree_child_set[tree],
                      entry.parent, mark, 8'd0);
    tree_commit(tree, word);
    tree_epoch[tree] = epoch;
    next_seq[tree] = mark + 16'd1;
  endtask

  function real rate_of(longint beats, longint cycles);
    return cycles > 0 ? real'(beats) / real'(cycles) : 0.0;
  endfunction

  function longint total_beats();
    return accepted_beats[0] + accepted_beats[1];
  endfunction

  task wait_beats(longint target);
    int waited;
    waited = 0;
    while (total_beats() < target && waited < 50000) begin
      @(posedge bus.clk);
      waited++;
    end
  endtask

  // workload: both ports saturated under uniform hashing
  task test_workload();
    longint start_cycle;
    longint start_beats;
    longint start_starved;
    longint start_stalls[2];
    real rate;
    power_on_reset();
    set_scanner(1'b1, 65535);
    generator_on = 1'b1;
    traffic_setup(24, 0, 255);
    wait_cycles(1000);
    start_cycle = cycle;
    start_beats = total_beats();
    start_starved = starved_cycles;
    start_stalls[0] = stall_cycles[0];
    start_stalls[1] = stall_cycles[1];
    wait_cycles(8000);
    rate = rate_of(total_beats() - start_beats, cycle - start_cycle);
    if (starved_cycles != start_starved) begin
      fail($sformatf("the generator had no beat to offer in %0d port cycles", starved_cycles - start_starved));
    end
    $display("stalled port cycles: %0d and %0d in %0d cycles", stall_cycles[0] - start_stalls[0],
             stall_cycles[1] - start_stalls[1], cycle - start_cycle);
    $display("window: %0d beats in %0d cycles", total_beats() - start_beats, cycle - start_cycle);
    $display("FIGURE contributions_per_cycle %0.6f", rate);
    stop_traffic();
    wait_quiet(5000);
    check_counters();
    $display("kinds: ACK %0.1f%%, DUP %0.1f%%, LATE %0.1f%%, NACK %0.1f%%",
             100.0 * count_kind[KIND_ACK] / total_beats(), 100.0 * count_kind[KIND_DUP] / total_beats(),
             100.0 * count_kind[KIND_LATE] / total_beats(),
             100.0 * (count_kind[KIND_NACK_BUSY] + count_kind[KIND_NACK_EPOCH] + count_kind[KIND_NACK_TREE]) / total_beats());
  endtask

  // latency: uncontended single contributions to every slice
  task test_latency();
    bit seen_response[8][2];
    bit seen_result[8][2];
    longint response_by_slice[8];
    longint result_by_slice[8];
    bit [7:0] single;
    bit [7:0] pair;
    bit [15:0] seq;
    int slice;
    int port;
    int tries;
    bit done;
    string line;
    longint head_latency;
    head_latency = 0;
    power_on_reset();
    single = 8'd3;
    pair = 8'd200;
    tree_setup(single, OP_SUM, TYPE_FP32, 8'd17, 16'h0001, claim_mark(single, 64, 16'd0, 1'b0));
    tree_setup(pair, OP_MAX, TYPE_INT32, 8'd90, 16'h0011, claim_mark(pair, 16, 16'd0, 1'b0));
    for (int index = 0; index < 8; index++) begin
      seen_response[index][0] = 1'b0;
      seen_response[index][1] = 1'b0;
      seen_result[index][0] = 1'b0;
      seen_result[index][1] = 1'b0;
      response_by_slice[index] = 0;
      result_by_slice[index] = 0;
    end

    // one contribution that completes its operation at once
    tries = 0;
    do begin
      seq = next_seq[single];
      next_seq[single] = seq + 16'd1;
      slice = int'(slot_index(single, seq) & 10'd7);
      port = seen_response[slice][0] ? 1 : 0;
      last_record_latency = 0;
      last_result_latency = 0;
      send_child(port[0], single, seq, 0, KIND_ACK);
      wait_quiet(500);
      seen_response[slice][port] = 1'b1;
      seen_result[slice][port] = 1'b1;
      if (last_record_latency > response_by_slice[slice]) response_by_slice[slice] = last_record_latency;
      if (last_result_latency > result_by_slice[slice]) result_by_slice[slice] = last_result_latency;
      done = 1'b1;
      for (int index = 0; index < 8; index++) begin
        done = done && seen_response[index][0] && seen_response[index][1];
      end
      tries++;
    end while (!done && tries < 64);

    // the last of two contributions, after the first has settled
    for (int index = 0; index < 16; index++) begin
      seq = next_seq[pair];
      next_seq[pair] = seq + 16'd1;
      slice = int'(slot_index(pair, seq) & 10'd7);
      port = index / 8;
      send_child(port[0], pair, seq, 0, KIND_ACK);
      wait_quiet(500);
      last_record_latency = 0;
      last_result_latency = 0;
      send_child(1'(1 - port), pair, seq, 4, KIND_ACK);
      wait_quiet(500);
      if (last_record_latency > response_by_slice[slice]) response_by_slice[slice] = last_record_latency;
      if (last_result_latency > result_by_slice[slice]) result_by_slice[slice] = last_result_latency;
    end
    // head answers on each port
    for (int port_index = 0; port_index < 2; port_index++) begin
      last_record_latency = 0;
      send(port_index[0], 8'd77, 8'd0, 16'd1, 4'd0, '0, KIND_NACK_TREE);
      wait_quiet(500);
      send(port_index[0], single, 8'd18, next_seq[single], 4'd0, '0, KIND_NACK_EPOCH);
      wait_quiet(500);
      send(port_index[0], single, 8'd17, next_seq[single] + 16'd8, 4'd0, '0, KIND_NACK_BUSY);
      wait_quiet(500);
      send(port_index[0], single, 8'd17, next_seq[single] - 16'd1, 4'd0, '0, KIND_LATE);
      wait_quiet(500);
      head_latency = last_record_latency > head_latency ? last_record_latency : head_latency;
    end
    if (!done) begin
      fail("latency run did not reach every slice from both ports");
    end

    // single results at least 18 cycles apart, so each is uncontended, with gaps that step through
    // the 17 phases of the head's forced-slot count; the farthest pair answers in 12 and delivers
    // in 15
    last_record_latency = 0;
    last_result_latency = 0;
    for (int index = 0; index < 72; index++) begin
      void'(queue_beat(1'(index % 2), single, tree_epoch[single], next_seq[single], 4'd0,
                       random_data(TYPE_FP32), KIND_ACK));
      next_seq[single] = next_seq[single] + 16'd1;
      wait_cycles(18 + index % 17);
    end
    wait_quiet(500);
    if (last_record_latency > 12 || last_result_latency > 15) begin
      fail($sformatf("uncontended latencies up to %0d and %0d, the pipeline gives 12 and 15",
                     last_record_latency, last_result_latency));
    end
    $display("latency of head answers %0d", head_latency);
    line = "latency by slice (response/result):";
    for (int index = 0; index < 8; index++) begin
      line = {line, $sformatf(" %0d/%0d", response_by_slice[index], result_by_slice[index])};
    end
    $display("%s", line);
    $display("FIGURE response_latency %0d", worst_response_latency);
    $display("FIGURE result_latency %0d", worst_result_latency);
  endtask

  // beats taken in 1,024 cycles from 64 cycles after the first beat of a feed
  task rate_window(longint beats_before, output longint beats);
    longint first;
    wait_beats(beats_before + 1);
    wait_cycles(64);
    first = total_beats();
    wait_cycles(1024);
    beats = total_beats() - first;
  endtask

  // rates of one slice, for distinct slots and for one slot
  task test_rate();
    bit [7:0] trees[16];
    bit [15:0] seqs[16];
    bit [9:0] indices[16];
    int slice;
    int length;
    longint beats;
    bit [7:0] stream_tree;
    bit [15:0] stream_seq;
    power_on_reset();
    slice = random_range(0, 7);
    for (int index = 0; index < 16; index++) begin
      bit collide;
      trees[index] = 8'(10 + index);
      tree_setup(trees[index], index % 3, (index / 3) % 3, 8'(index + 5), 16'hffff, claim_mark(trees[index], 8, 16'd0, 1'b0));
      forever begin
        seqs[index] = seq_in_slice(trees[index], slice);
        indices[index] = slot_index(trees[index], seqs[index]);
        collide = int'(indices[index] & 10'd7) != slice;
        for (int earlier = 0; earlier < index; earlier++) begin
          collide = collide || indices[earlier] == indices[index];
        end
        if (!collide) break;
        tree_move(trees[index], tree_epoch[trees[index]] + 8'd1,
                  claim_mark(trees[index], 8, model.mark(trees[index]), 1'b1));
      end
    end

    // each port turns over eight slots of its own, so no slot recurs within eight contributions
    length = 700;
    for (int beat = 0; beat < length; beat++) begin
      for (int port = 0; port < 2; port++) begin
        int which;
        which = 8 * port + beat % 8;
        void'(queue_beat(port[0], trees[which], tree_epoch[trees[which]], seqs[which],
                         4'((beat / 8) % 15), random_data(tree_dtype[trees[which]]), -1));
      end
    end
    for (int which = 0; which < 16; which++) begin
      void'(queue_beat(1'(which / 8), trees[which], tree_epoch[trees[which]], seqs[which], 4'd15,
                       random_data(tree_dtype[trees[which]]), KIND_ACK));
    end
    rate_window(total_beats(), beats);
    wait_quiet(5000);
    $display("FIGURE slice_contributions_per_cycle %0.3f", real'(beats) / 1024.0);
    if (beats < 1023) begin
      fail($sformatf("slice %0d took %0d beats in 1,024 cycles on distinct slots, at least 1,023 expected",
                     slice, beats));
    end

    // one slot on both ports in every cycle
    stream_tree = 8'd30;
    tree_setup(stream_tree, OP_SUM, TYPE_FP32, 8'd3, 16'hffff, claim_mark(stream_tree, 2, 16'd0, 1'b0));
    stream_seq = next_seq[stream_tree];
    length = 350;
    for (int beat = 0; beat < length; beat++) begin
      for (int port = 0; port < 2; port++) begin
        void'(queue_beat(port[0], stream_tree, 8'd3, stream_seq, 4'((2 * beat + port) % 15),
                         random_data(TYPE_FP32), -1));
      end
    end
    void'(queue_beat(1'b0, stream_tree, 8'd3, stream_seq, 4'd15, random_data(TYPE_FP32), KIND_ACK));
    rate_window(total_beats(), beats);
    wait_quiet(5000);
    $display("FIGURE slot_stream_contributions_per_cycle %0.3f", real'(beats) / 1024.0);
    if (beats < 511 || beats > 513) begin
      fail($sformatf("one slot took %0d beats in 1,024 cycles, 511 to 513 expected", beats));
    end
  endtask

  // retries, NACKs and the review cases of the slot protocol
  task test_idempotency();
    bit [7:0] tree;
    bit [7:0] other;
    bit [15:0] seq;
    bit [15:0] seq_other;
    bit [15:0] mark;
    bit [9:0] index;
    bit [63:0] word;
    bit [31:0] ignored;
    bit error;
    bit done;
    int tag;
    int pair_zero;
    int pair_three;
    bit [15:0] seq_a;
    bit [15:0] seq_b;
    power_on_reset();

    // repeated child
    tree = 8'd20;
    tree_setup(tree, OP_SUM, TYPE_FP32, 8'd4, 16'h0007, claim_mark(tree, 32, 16'd0, 1'b0));
    seq = next_seq[tree];
    send_child(1'b0, tree, seq, 0, KIND_ACK);
    send_child(1'b0, tree, seq, 0, KIND_DUP);
    send_child(1'b1, tree, seq, 1, KIND_ACK);
    send_child(1'b1, tree, seq, 1, KIND_DUP);
    send_child(1'b0, tree, seq, 0, KIND_DUP);

    // late retries in the cycle of the last contribution, after it and after the release
    tag = queue_beat(1'b0, tree, tree_epoch[tree], seq, 4'd2, random_data(TYPE_FP32), KIND_ACK);
    void'(queue_beat(1'b1, tree, tree_epoch[tree], seq, 4'd1, random_data(TYPE_FP32), KIND_LATE));
    wait_tag(tag);
    send_child(1'b0, tree, seq, 2, KIND_LATE);
    send_child(1'b1, tree, seq, 0, KIND_LATE);
    wait_release();
    send_child(1'b0, tree, seq, 2, KIND_LATE);
    send_child(1'b1, tree, seq, 1, KIND_LATE);
    next_seq[tree] = seq + 16'd1;
    wait_quiet(500);

    // busy slot: another key holds it
    other = 8'd21;
    seq = next_seq[tree];
    index = slot_index(tree, seq);
    seq_other = seq_for_index(other, index);
    tree_setup(other, OP_SUM, TYPE_INT32, 8'd9, 16'h0003, seq_other - 16'd1);
    send_child(1'b0, tree, seq, 0, KIND_ACK);
    send_child(1'b1, other, seq_other, 0, KIND_NACK_BUSY);
    send_child(1'b1, tree, seq, 1, KIND_ACK);
    send_child(1'b1, other, seq_other, 1, KIND_NACK_BUSY);
    send_child(1'b0, tree, seq, 2, KIND_ACK);
    wait_release();
    send_operation(other, seq_other, KIND_ACK);
    next_seq[tree] = seq + 16'd1;
    next_seq[other] = seq_other + 16'd1;
    wait_quiet(500);

    // window edge: eight past the mark is taken, nine is busy
    mark = model.mark(tree);
    send_child(1'b0, tree, mark + 16'd9, 0, KIND_NACK_BUSY);
    send_child(1'b1, tree, mark + 16'd8, 0, KIND_ACK);
    for (int step = 1; step <= 8; step++) begin
      send_operation(tree, mark + 16'(step), -1);
    end
    wait_quiet(500);
    next_seq[tree] = mark + 16'd9;

    // stale epoch and unknown or disabled trees
    send_child(1'b0, tree, next_seq[tree], 0, -1);
    send(1'b1, tree, tree_epoch[tree] + 8'd1, next_seq[tree], 4'd1, random_data(TYPE_FP32), KIND_NACK_EPOCH);
    send(1'b0, tree, tree_epoch[tree], next_seq[tree], 4'd5, random_data(TYPE_FP32), KIND_NACK_TREE);
    send(1'b1, 8'd99, 8'd0, 16'd1, 4'd0, random_data(TYPE_FP32), KIND_NACK_TREE);
    tree_commit(8'd98, make_entry(1'b1, 3, TYPE_FP32, 8'd1, 16'hffff, 8'd1, 16'd0, 8'd0));
    tree_commit(8'd97, make_entry(1'b1, OP_SUM, 3, 8'd1, 16'hffff, 8'd1, 16'd0, 8'd0));
    tree_commit(8'd96, make_entry(1'b0, OP_SUM, TYPE_FP32, 8'd1, 16'hffff, 8'd1, 16'd0, 8'd0));
    send(1'b0, 8'd98, 8'd1, 16'd1, 4'd0, random_data(TYPE_FP32), KIND_NACK_TREE);
    send(1'b1, 8'd97, 8'd1, 16'd1, 4'd0, random_data(TYPE_FP32), KIND_NACK_TREE);
    send(1'b0, 8'd96, 8'd1, 16'd1, 4'd0, random_data(TYPE_FP32), KIND_NACK_TREE);
    send_child(1'b1, tree, next_seq[tree], 1, KIND_ACK);
    send_child(1'b0, tree, next_seq[tree], 2, KIND_ACK);
    next_seq[tree] = next_seq[tree] + 16'd1;
    wait_quiet(500);

    // an active slot of the old epoch answers the new epoch busy: the new epoch's first
    // sequence is a page on, where it hashes to the same slot
    tree = 8'd22;
    tree_setup(tree, OP_MIN, TYPE_BF16, 8'd30, 16'h0003, claim_mark(tree, 2, 16'd0, 1'b0));
    seq = next_seq[tree];
    send_child(1'b0, tree, seq, 0, KIND_ACK);
    wait_quiet(500);
    word = model.table_state.word(tree);
    word[0] = 1'b0;
    tree_commit(tree, word);
    seq_other = {seq[15:10] + 6'd1, seq[9:0] ^ {4'd0, seq[15:10] ^ (seq[15:10] + 6'd1)}};
    tree_commit(tree, make_entry(1'b1, OP_MIN, TYPE_BF16, 8'd31, 16'h0003, word[36:29], seq_other - 16'd1, 8'd0));
    tree_epoch[tree] = 8'd31;
    send_child(1'b1, tree, seq_other, 1, KIND_NACK_BUSY);
    send_child(1'b0, tree, seq_other, 0, KIND_NACK_BUSY);
    wait_quiet(500);

    // R1: a busy-NACKed operation overtaken by a later sequence
    tree = 8'd23;
    other = 8'd24;
    tree_setup(tree, OP_SUM, TYPE_FP32, 8'd40, 16'h0003, claim_mark(tree, 16, 16'd0, 1'b0));
    mark = model.mark(tree);
    seq_a = mark + 16'd1;
    seq_b = mark + 16'd2;
    seq_other = seq_for_index(other, slot_index(tree, seq_a));
    tree_setup(other, OP_SUM, TYPE_INT32, 8'd41, 16'h0003, seq_other - 16'd1);
    send_child(1'b0, other, seq_other, 0, KIND_ACK);
    send_child(1'b1, tree, seq_a, 0, KIND_NACK_BUSY);
    send_operation(tree, seq_b, KIND_ACK);
    wait_quiet(500);
    send_child(1'b0, tree, seq_a, 1, KIND_NACK_BUSY);
    send_child(1'b1, tree, seq_b, 0, KIND_LATE);
    send_child(1'b1, other, seq_other, 1, KIND_ACK);
    wait_release();
    send_operation(tree, seq_a, KIND_ACK);
    wait_quiet(500);
    send_child(1'b0, tree, seq_a, 0, KIND_LATE);
    send_child(1'b1, tree, seq_b, 1, KIND_LATE);
    send_child(1'b0, tree, mark + 16'd10, 0, KIND_ACK);
    send_child(1'b1, tree, mark + 16'd11, 1, KIND_NACK_BUSY);
    send_child(1'b1, tree, mark + 16'd10, 1, KIND_ACK);
    wait_quiet(500);
    tree_check(tree);

    // R1: results from pairs 0 and 3 one cycle apart, both orders
    tree = 8'd25;
    tree_setup(tree, OP_MAX, TYPE_FP32, 8'd50, 16'h0001, claim_mark(tree, 128, 16'd0, 1'b0));
    for (int offset = -6; offset <= 6; offset++) begin
      mark = model.mark(tree);
      pair_zero = 0;
      pair_three = 0;
      for (int step = 1; step <= WINDOW; step++) begin
        int pair;
        pair = int'(slot_index(tree, mark + 16'(step)) & 10'd3);
        if (pair == 0 && pair_zero == 0) pair_zero = step;
        if (pair == 3 && pair_three == 0) pair_three = step;
      end
      if (pair_zero == 0 || pair_three == 0) begin
        fail("no sequences in pairs 0 and 3 within the window");
        break;
      end
      seq_a = mark + 16'(pair_zero);
      seq_b = mark + 16'(pair_three);
      if (offset >= 0) begin
        void'(queue_beat(1'b1, tree, tree_epoch[tree], seq_b, 4'd0, random_data(TYPE_FP32), KIND_ACK));
        wait_cycles(offset);
        tag = queue_beat(1'b0, tree, tree_epoch[tree], seq_a, 4'd0, random_data(TYPE_FP32), KIND_ACK);
      end else begin
        void'(queue_beat(1'b0, tree, tree_epoch[tree], seq_a, 4'd0, random_data(TYPE_FP32), KIND_ACK));
        wait_cycles(-offset);
        tag = queue_beat(1'b1, tree, tree_epoch[tree], seq_b, 4'd0, random_data(TYPE_FP32), KIND_ACK);
      end
      wait_tag(tag);
      wait_quiet(500);
      for (int step = 1; step <= WINDOW; step++) begin
        if (step != pair_zero && step != pair_three) begin
          send_child(1'(step % 2), tree, mark + 16'(step), 0, KIND_ACK);
        end
      end
      wait_quiet(500);
    end
    tree_check(tree);

    // R2: reconfiguration with results held at egress, and lookups between the halves
    result_ready_mode = 1;
    for (int filler = 0; filler < 4; filler++) begin
      other = 8'(60 + filler);
      tree_setup(other, filler % 3, filler % 3, 8'(filler), 16'h0001, claim_mark(other, 8, 16'd0, 1'b0));
      for (int step = 1; step <= WINDOW; step++) begin
        send_child(1'(step % 2), other, model.mark(other) + 16'(step), 0, KIND_ACK);
      end
    end
    tree = 8'd26;
    tree_setup(tree, OP_SUM, TYPE_BF16, 8'd70, 16'h0001, claim_mark(tree, 128, 16'd0, 1'b0));
    mark = model.mark(tree);
    for (int step = 1; step <= WINDOW; step++) begin
      send_child(1'(step % 2), tree, mark + 16'(step), 0, KIND_ACK);
    end
    wait_cycles(200);
    word = make_entry(1'b1, OP_SUM, TYPE_BF16, 8'd71, 16'h0001, 8'd5, mark + 16'd100, 8'd0);
    apb_write(ADDRESS_TREE_INDEX, {24'd0, tree});
    apb_write(ADDRESS_TREE_LO, word[31:0]);
    send(1'b0, tree, 8'd71, mark + 16'd101, 4'd0, random_data(TYPE_BF16), KIND_NACK_EPOCH);
    send(1'b1, tree, 8'd70, mark + 16'd1, 4'd0, random_data(TYPE_BF16), KIND_LATE);
    apb_write(ADDRESS_TREE_HI, word[63:32]);
    send(1'b1, tree, 8'd71, mark + 16'd101, 4'd0, random_data(TYPE_BF16), KIND_NACK_EPOCH);
    apb_access(1'b1, ADDRESS_TREE_CMD, 32'd1, ignored, error, done);
    if (!done || error) begin
      fail("epoch change with results held at egress was refused");
    end
    @(posedge bus.clk);
    void'(model.commit(tree, word));
    tree_epoch[tree] = 8'd71;
    send(1'b0, tree, 8'd71, mark + 16'd101, 4'd0, random_data(TYPE_BF16), KIND_ACK);
    send(1'b1, tree, 8'd70, mark + 16'd102, 4'd0, random_data(TYPE_BF16), KIND_NACK_EPOCH);
    wait_cycles(100);
    result_ready_mode = 0;
    wait_quiet(2000);
    send(1'b1, tree, 8'd71, mark + 16'd102, 4'd0, random_data(TYPE_BF16), KIND_ACK);
    send(1'b0, tree, 8'd71, mark + 16'd8, 4'd0, random_data(TYPE_BF16), KIND_LATE);
    wait_quiet(500);
    tree_check(tree);

    // R5: a late retry of a sequence while the one 32 later, equal in its low five bits, is open
    tree = 8'd7;
    tree_setup(tree, OP_SUM, TYPE_INT32, 8'd1, 16'h0003, claim_mark(tree, 64, 16'd0, 1'b0));
    seq_a = model.mark(tree) + 16'd1;
    seq_b = seq_a + 16'd32;
    send_operation(tree, seq_a, KIND_ACK);
    wait_quiet(500);
    tree_move(tree, 8'd2, seq_b - 16'd1);
    send_child(1'b0, tree, seq_b, 0, KIND_ACK);
    send_child(1'b1, tree, seq_a, 0, KIND_LATE);
    send_child(1'b0, tree, seq_a, 1, KIND_LATE);
    send_child(1'b1, tree, seq_b, 1, KIND_ACK);
    wait_quiet(500);

    // R6: a retry on port 1 in each cycle around the mark write
    tree = 8'd28;
    tree_setup(tree, OP_SUM, TYPE_FP32, 8'd80, 16'h0003, claim_mark(tree, 32, 16'd0, 1'b0));
    for (int delay = 0; delay <= 24; delay++) begin
      seq = next_seq[tree];
      next_seq[tree] = seq + 16'd1;
      send_child(1'b0, tree, seq, 0, KIND_ACK);
      wait_quiet(500);
      tag = queue_beat(1'b0, tree, tree_epoch[tree], seq, 4'd1, random_data(TYPE_FP32), KIND_ACK);
      wait_cycles(delay);
      void'(queue_beat(1'b1, tree, tree_epoch[tree], seq, 4'(delay % 2), random_data(TYPE_FP32), KIND_LATE));
      wait_quiet(500);
    end

    // R6: the slot is free afterwards for another key
    seq = next_seq[tree] - 16'd1;
    other = 8'd29;
    seq_other = seq_for_index(other, slot_index(tree, seq));
    tree_setup(other, OP_MIN, TYPE_INT32, 8'd81, 16'h0001, seq_other - 16'd1);
    wait_release();
    send_child(1'b1, other, seq_other, 0, KIND_ACK);
    wait_quiet(500);

    // R7: held results re-read under egress back-pressure, every TUSER checked
    result_ready_mode = 1;
    for (int filler = 0; filler < 6; filler++) begin
      other = 8'(30 + filler);
      tree_setup(other, filler % 3, (filler / 3 + filler) % 3, 8'(filler + 100), 16'h0001, claim_mark(other, 8, 16'd0, 1'b0));
      for (int step = 1; step <= WINDOW; step++) begin
        send_child(1'(step % 2), other, model.mark(other) + 16'(step), 0, KIND_ACK);
      end
    end
    wait_cycles(300);
    result_ready_mode = 0;
    wait_quiet(3000);

    // R9: one slot fed on both ports in every cycle, each type
    for (int dtype = 0; dtype < 3; dtype++) begin
      tree = 8'(40 + dtype);
      tree_setup(tree, dtype, dtype, 8'd9, 16'hffff, claim_mark(tree, 4, 16'd0, 1'b0));
      seq = next_seq[tree];
      for (int beat = 0; beat < 8; beat++) begin
        void'(queue_beat(1'b0, tree, 8'd9, seq, 4'(beat), random_data(dtype), KIND_ACK));
        void'(queue_beat(1'b1, tree, 8'd9, seq, 4'(beat + 8), random_data(dtype), KIND_ACK));
      end
      wait_quiet(1000);
    end

    // bypass distances: one slot with gaps of zero to four cycles
    idle_percent = 40;
    for (int round = 0; round < 6; round++) begin
      tree = 8'(40 + round % 3);
      seq = model.mark(tree) + 16'd1;
      for (int beat = 0; beat < 16; beat++) begin
        void'(queue_beat(1'(random_range(0, 1)), tree, 8'd9, seq, 4'(beat),
                         random_data(tree_dtype[tree]), -1));
        if (chance(30)) begin
          void'(queue_beat(1'(random_range(0, 1)), tree, 8'd9, seq, 4'(beat),
                           random_data(tree_dtype[tree]), -1));
        end
      end
      wait_quiet(1000);
    end
    idle_percent = 0;

    // the operation left in the old epoch is aborted, then runs again
    set_scanner(1'b1, 4);
    wait_cycles(800);
    if (model.active_slots() != 0) begin
      fail($sformatf("%0d slots still active after the scanner ran", model.active_slots()));
    end
    tree = 8'd22;
    send_operation(tree, model.mark(tree) + 16'd1, KIND_ACK);
    wait_quiet(500);
  endtask

  // the cases of the second review
  task test_review();
    longint start_cycle;
    longint start_beats;
    real rate;
    bit [7:0] tree;
    bit [15:0] seq;
    bit [15:0] seq_next;
    bit [15:0] mark;
    bit [7:0] epoch;
    bit [63:0] word;
    bit [31:0] ignored;
    bit error;
    bit done;
    power_on_reset();
    set_scanner(1'b1, 65535);

    // mark updates with every active tree in 0-127, under full load
    generator_on = 1'b1;
    traffic_setup(12, 0, 127);
    wait_cycles(300);
    start_cycle = cycle;
    start_beats = total_beats();
    for (int read = 0; read < 6; read++) begin
      tree_check_moving(traffic_trees[random_range(0, traffic_trees.size() - 1)]);
    end
    wait_cycles(1500);
    rate = rate_of(total_beats() - start_beats, cycle - start_cycle);
    $display("review: rate with every tree in 0-127 and table reads %0.3f", rate);
    if (rate < 1.95) begin
      fail($sformatf("rate %0.3f with every tree in 0-127", rate));
    end
    stop_traffic();
    wait_quiet(5000);
    traffic_clear();

    // a mark update in flight against an epoch-change commit of its tree, and the slot release
    tree = 8'd130;
    epoch = 8'd1;
    tree_setup(tree, OP_SUM, TYPE_FP32, epoch, 16'h0001, claim_mark(tree, 1, 16'd0, 1'b0));
    for (int delay = 0; delay <= 40; delay += 4) begin
      mark = model.mark(tree);
      seq = mark + 16'd1;
      // the same slot in the new epoch, about 1,024 sequences on
      seq_next[15:10] = seq[15:10] + 6'd1;
      seq_next[9:0] = seq[9:0] ^ {4'd0, seq[15:10]} ^ {4'd0, seq_next[15:10]};
      if (slot_index(tree, seq_next) != slot_index(tree, seq)) begin
        fail("no sequence of the same slot found");
      end
      word = make_entry(1'b1, OP_SUM, TYPE_FP32, epoch + 8'd1, 16'h0001, 8'd1, seq_next - 16'd1, 8'd0);
      apb_write(ADDRESS_TREE_INDEX, {24'd0, tree});
      apb_write(ADDRESS_TREE_LO, word[31:0]);
      apb_write(ADDRESS_TREE_HI, word[63:32]);
      send(1'(delay % 8 == 0), tree, epoch, seq, 4'd0, random_data(TYPE_FP32), KIND_ACK);
      wait_cycles(delay);
      apb_access(1'b1, ADDRESS_TREE_CMD, 32'd1, ignored, error, done);
      if (!done || error) begin
        fail($sformatf("epoch change at delay %0d refused", delay));
      end
      @(posedge bus.clk);
      void'(model.commit(tree, word));
      epoch = epoch + 8'd1;
      tree_epoch[tree] = epoch;
      wait_quiet(500);
      tree_check(tree);
      wait_release();
      send(1'(delay % 8 != 0), tree, epoch, seq_next, 4'd0, random_data(TYPE_FP32), KIND_ACK);
      send(1'b0, tree, epoch, seq, 4'd0, random_data(TYPE_FP32), KIND_LATE);
      wait_quiet(500);
    end
    tree_check(tree);

    // aborts while rsp_ready is held low longer than the timeout
    model.abort_slack = 100000;
    set_scanner(1'b1, 4);
    tree = 8'd140;
    tree_setup(tree, OP_MAX, TYPE_BF16, 8'd6, 16'h0003, claim_mark(tree, 8, 16'd0, 1'b0));
    response_ready_mode = 1;
    for (int step = 1; step <= 6; step++) begin
      void'(queue_beat(1'(step % 2), tree, 8'd6, model.mark(tree) + 16'(step), 4'd0,
                       random_data(TYPE_BF16), KIND_ACK));
    end
    wait_cycles(1500);
    response_ready_mode = 0;
    wait_quiet(3000);
    wait_cycles(200);
    if (model.active_slots() != 0) begin
      fail($sformatf("%0d operations not aborted after rsp_ready was held low", model.active_slots()));
    end
    model.abort_slack = 400;
    set_scanner(1'b1, 65535);

    // an epoch change must move the mark at least eight on
    tree = 8'd150;
    tree_setup(tree, OP_SUM, TYPE_INT32, 8'd20, 16'h0001, 16'hfffe);
    word = make_entry(1'b1, OP_SUM, TYPE_INT32, 8'd21, 16'h0001, 8'd3, 16'h0005, 8'd0);
    tree_commit(tree, word);
    tree_check(tree);
    word = make_entry(1'b1, OP_SUM, TYPE_INT32, 8'd21, 16'h0001, 8'd3, 16'hfff0, 8'd0);
    tree_commit(tree, word);
    tree_check(tree);
    word = make_entry(1'b1, OP_SUM, TYPE_INT32, 8'd21, 16'h0001, 8'd3, 16'h0006, 8'd0);
    tree_commit(tree, word);
    tree_check(tree);
    tree_epoch[tree] = 8'd21;
    word = make_entry(1'b1, OP_SUM, TYPE_INT32, 8'd22, 16'h0001, 8'd3, 16'h000d, 8'd0);
    tree_commit(tree, word);
    word = make_entry(1'b1, OP_SUM, TYPE_INT32, 8'd22, 16'h0001, 8'd3, 16'h000e, 8'd0);
    tree_commit(tree, word);
    tree_check(tree);
    tree_epoch[tree] = 8'd22;
    send(1'b0, tree, 8'd22, 16'h000f, 4'd0, random_data(TYPE_INT32), KIND_ACK);
    send(1'b1, tree, 8'd21, 16'h0010, 4'd0, random_data(TYPE_INT32), KIND_NACK_EPOCH);
    wait_quiet(500);
  endtask

  // the timeout scanner
  task test_abort();
    bit [7:0] tree;
    bit [7:0] other;
    bit [15:0] mark;
    bit [15:0] seq;
    int slice;
    longint aborts_before;
    longint hot_start;
    longint abort_edge;
    longint hot_limit;
    longint accept_before;
    int withholds;
    bit [7:0] stuck;
    bit [15:0] stuck_mark;
    bit [9:0] block;
    bit [9:0] low;
    bit [5:0] page;
    power_on_reset();

    // a hot slice: results held at egress, retries to its done slots keep its queue full.
    // The scanner stays off until the queue is full, so that it starts from slot 0, and the
    // stuck operation takes the last slot of the hot slice.
    result_ready_mode = 1;
    stuck = 8'd72;
    page = 6'd21;
    block = 10'd1016;
    low = block ^ (({stuck[1:0], stuck} ^ {4'd0, page}) & ~10'd7);
    stuck_mark = {page, low} - 16'd1;
    for (int offset = 0; offset < 8; offset++) begin
      slot_claimed[block + 10'(offset)] = 1'b1;
    end
    tree_setup(stuck, OP_MIN, TYPE_FP32, 8'd5, 16'h0003, stuck_mark);
    for (int filler = 0; filler < 8; filler++) begin
      other = 8'(60 + filler);
      tree_setup(other, filler % 3, filler % 3, 8'(filler), 16'h0001, claim_mark(other, 8, 16'd0, 1'b0));
      for (int step = 1; step <= WINDOW; step++) begin
        send_child(1'(step % 2), other, model.mark(other) + 16'(step), 0, KIND_ACK);
      end
    end
    tree = 8'd70;
    other = 8'd71;
    tree_setup(tree, OP_SUM, TYPE_FP32, 8'd3, 16'h0001, claim_mark(tree, 8, 16'd0, 1'b0));
    slice = 7;
    seq = seq_in_slice(tree, slice);
    tree_setup(other, OP_SUM, TYPE_INT32, 8'd4, 16'h0001, claim_mark(other, 8, 16'd0, 1'b0));
    mark = seq_in_slice(other, slice);
    send_child(1'b0, tree, seq, 0, KIND_ACK);
    send_child(1'b1, other, mark, 0, KIND_ACK);
    for (int step = 1; step <= 8; step++) begin
      if (slot_index(stuck, stuck_mark + 16'(step)) == block + 10'(slice)) begin
        send_child(1'b0, stuck, stuck_mark + 16'(step), 0, KIND_ACK);
      end
    end
    model.abort_slack = 25000;
    aborts_before = model.kind_count[KIND_ABORT];

    // enough beats queued to cover the register writes
    for (int beat = 0; beat < 200; beat++) begin
      void'(queue_beat(1'b0, tree, 8'd3, seq, 4'd0, random_data(TYPE_FP32), KIND_LATE));
      void'(queue_beat(1'b1, other, 8'd4, mark, 4'd0, random_data(TYPE_INT32), KIND_LATE));
    end
    wait_cycles(100);
    set_scanner(1'b1, 40);

    // the backstop gives the slice 8 empty cycles in about 1,032 and the scanner visits one
    // slot in each, so slot 127 comes up in the 16th round
    hot_start = cycle;
    hot_limit = 17 * 1032;
    longest_stall = 0;
    withholds = 0;
    abort_edge = 0;
    while (abort_edge == 0 && cycle < hot_start + hot_limit) begin
      if (send_queue[0].size() < 4) begin
        void'(queue_beat(1'b0, tree, 8'd3, seq, 4'd0, random_data(TYPE_FP32), KIND_LATE));
      end
      if (send_queue[1].size() < 4) begin
        void'(queue_beat(1'b1, other, 8'd4, mark, 4'd0, random_data(TYPE_INT32), KIND_LATE));
      end
      accept_before = last_accept_edge;
      @(posedge bus.clk);
      if (cycle - last_accept_edge == 8) begin
        withholds++;
      end
      // a withhold lasts while six queued entries pop and then eight empty cycles pass
      if (last_accept_edge - accept_before >= 8 && last_accept_edge - accept_before < 14) begin
        fail($sformatf("ingress gap of %0d cycles on the hot slice, below 14", last_accept_edge - accept_before));
      end
      if (model.kind_count[KIND_ABORT] != aborts_before) begin
        abort_edge = cycle;
      end
    end
    if (abort_edge == 0) begin
      fail($sformatf("no ABORT of the last slot in %0d cycles while the slice queue stayed full", hot_limit));
    end else begin
      $display("abort: hot slice %0d aborted its last slot after %0d cycles, %0d ingress gaps of 8 cycles or more",
               slice, abort_edge - hot_start, withholds);
    end
    if (withholds == 0) begin
      fail("the slice never asked for empty cycles");
    end
    send_queue[0].delete();
    send_queue[1].delete();
    result_ready_mode = 0;
    wait_quiet(6000);
    model.abort_slack = 400;

    // no abort while the timeout is zero
    tree = 8'd50;
    tree_setup(tree, OP_SUM, TYPE_FP32, 8'd1, 16'h0007, claim_mark(tree, 8, 16'd0, 1'b0));
    set_scanner(1'b1, 0);
    mark = model.mark(tree);
    send_child(1'b0, tree, mark + 16'd1, 0, KIND_ACK);
    send_child(1'b1, tree, mark + 16'd2, 1, KIND_ACK);
    wait_cycles(1500);

    // short timeouts: partial operations go, complete ones stay
    set_scanner(1'b1, 3);
    send_child(1'b0, tree, mark + 16'd3, 2, KIND_ACK);
    send_child(1'b1, tree, mark + 16'd3, 0, KIND_ACK);
    send_operation(tree, mark + 16'd4, KIND_ACK);
    wait_cycles(900);
    if (model.active_slots() != 0) begin
      fail($sformatf("%0d operations not aborted", model.active_slots()));
    end
    for (int step = 1; step <= 3; step++) begin
      send_operation(tree, mark + 16'(step), KIND_ACK);
    end
    wait_quiet(1000);

    // a slot refreshed by each new child outlives the timeout
    set_scanner(1'b1, 6);
    tree = 8'd51;
    tree_setup(tree, OP_MAX, TYPE_INT32, 8'd2, 16'hffff, claim_mark(tree, 4, 16'd0, 1'b0));
    seq = model.mark(tree) + 16'd1;
    for (int child = 0; child < 16; child++) begin
      send_child(1'(child % 2), tree, seq, child, KIND_ACK);
      wait_cycles(60);
    end
    wait_quiet(500);

    // the scanner off: nothing goes
    set_scanner(1'b0, 2);
    seq = model.mark(tree) + 16'd1;
    send_child(1'b0, tree, seq, 3, KIND_ACK);
    wait_cycles(600);
    set_scanner(1'b1, 2);
    wait_cycles(600);
    if (model.active_slots() != 0) begin
      fail("operation not aborted once the scanner was enabled");
    end
    send_operation(tree, seq, KIND_ACK);
    wait_quiet(500);

    half_loaded_scan(3);

    // ages stamped once the age counter has passed 4,096 units, 65,536 cycles after the reset:
    // no slot goes before its timeout
    set_scanner(1'b1, 200);
    tree = 8'd52;
    tree_setup(tree, OP_MIN, TYPE_INT32, 8'd8, 16'h0003, claim_mark(tree, 8, 16'd0, 1'b0));
    mark = model.mark(tree);
    while (cycle - core_release_edge < 65600) begin
      wait_cycles(1000);
    end
    for (int step = 1; step <= WINDOW; step++) begin
      send_child(1'(step % 2), tree, mark + 16'(step), 0, KIND_ACK);
    end
    wait_cycles(1200);
    for (int step = 1; step <= WINDOW; step++) begin
      send_child(1'(step % 2), tree, mark + 16'(step), 1, KIND_ACK);
    end
    wait_quiet(500);
  endtask

  // a due slot in a slice that pops in every second cycle: each scan then reads its slot in the
  // cycle after a pop of another slot has written that slot's word, and the due slot must still
  // go within 16 (T + 1) + 400 cycles. The stream is two operations of sixteen children at a
  // time, so that no stream slot comes due itself.
  task half_loaded_scan(int slice);
    bit [7:0] victim;
    bit [7:0] first;
    bit [7:0] second;
    bit [15:0] first_seq;
    bit [15:0] second_seq;
    int tag;
    victim = 8'd80;
    tree_setup(victim, OP_SUM, TYPE_INT32, 8'd1, 16'h0003, claim_mark(victim, 8, 16'd0, 1'b0));
    for (int index = 0; index < 18; index++) begin
      tree_setup(8'(81 + index), OP_MAX, TYPE_INT32, 8'd2, 16'hffff, claim_mark(8'(81 + index), 8, 16'd0, 1'b0));
    end
    set_scanner(1'b1, 1);
    model.abort_slack = 240;
    send_child(1'b0, victim, seq_in_slice(victim, slice), 0, KIND_ACK);
    offer_period[0] = 2;
    tag = 0;
    for (int pair = 0; pair < 9; pair++) begin
      first = 8'(81 + 2 * pair);
      second = first + 8'd1;
      first_seq = seq_in_slice(first, slice);
      second_seq = seq_in_slice(second, slice);
      for (int child = 0; child < 16; child++) begin
        void'(queue_beat(1'b0, first, tree_epoch[first], first_seq, 4'(child), random_data(TYPE_INT32), KIND_ACK));
        tag = queue_beat(1'b0, second, tree_epoch[second], second_seq, 4'(child), random_data(TYPE_INT32), KIND_ACK);
      end
    end
    wait_tag(tag);
    offer_period[0] = 0;
    wait_quiet(1000);
    if (model.active_slots() != 0) begin
      fail("due slot not aborted beside a slice stream of one contribution every second cycle");
    end
    model.abort_slack = 400;
  endtask

  // random back-pressure on both outputs
  task test_backpressure();
    power_on_reset();
    set_scanner(1'b1, 65535);
    generator_on = 1'b1;
    dup_percent = 6;
    retry_percent = 3;
    traffic_setup(12, 0, 255);
    result_ready_mode = 2;
    response_ready_mode = 2;
    wait_cycles(3000);
    idle_percent = 30;
    wait_cycles(1500);
    idle_percent = 0;
    result_ready_mode = 1;
    wait_cycles(600);
    result_ready_mode = 2;
    response_ready_mode = 1;
    wait_cycles(600);
    response_ready_mode = 2;
    wait_cycles(1500);
    result_ready_mode = 0;
    response_ready_mode = 0;
    stop_traffic();
    wait_quiet(8000);
    check_counters();
  endtask

  // the control port
  task test_apb();
    bit [31:0] value;
    bit [31:0] results_first;
    bit [31:0] results_second;
    bit [63:0] word;
    bit [11:0] undefined[$];
    bit [11:0] burst_addresses[$];
    bit [31:0] burst_values[$];
    bit [31:0] burst_expected[$];
    longint low;
    longint high;
    power_on_reset();

    apb_read(ADDRESS_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
    apb_read(ADDRESS_STATUS, value);
    if (value != 32'h1) fail($sformatf("STATUS reads %08h", value));
    apb_read(ADDRESS_CTRL, value);
    if (value != 32'h0) fail($sformatf("CTRL resets to %08h", value));
    apb_read(ADDRESS_TIMEOUT, value);
    if (value != 32'h0) fail($sformatf("TIMEOUT resets to %08h", value));
    apb_read(ADDRESS_TREE_INDEX, value);
    if (value != 32'h0) fail($sformatf("TREE_INDEX resets to %08h", value));
    apb_read(ADDRESS_TREE_LO, value);
    if (value != 32'h0) fail($sformatf("TREE_LO resets to %08h", value));
    apb_read(ADDRESS_TREE_HI, value);
    if (value != 32'h0) fail($sformatf("TREE_HI resets to %08h", value));
    for (int index = 0; index < 8; index++) begin
      apb_read(ADDRESS_COUNT + 12'(4 * index), value);
      if (value != 32'h0) fail($sformatf("counter %0d resets to %08h", index, value));
    end

    // read and write registers, unused bits read 0
    apb_write(ADDRESS_CTRL, 32'hffffffff);
    apb_read(ADDRESS_CTRL, value);
    if (value != 32'h1) fail($sformatf("CTRL reads %08h after writing ones", value));
    apb_write(ADDRESS_CTRL, 32'h0);
    apb_read(ADDRESS_CTRL, value);
    if (value != 32'h0) fail($sformatf("CTRL reads %08h after writing zero", value));
    apb_write(ADDRESS_TIMEOUT, 32'h5a5a1234);
    apb_read(ADDRESS_TIMEOUT, value);
    if (value != 32'h1234) fail($sformatf("TIMEOUT reads %08h", value));
    apb_write(ADDRESS_TIMEOUT, 32'h0);
    apb_write(ADDRESS_TREE_INDEX, 32'h1ab);
    apb_read(ADDRESS_TREE_INDEX, value);
    if (value != 32'hab) fail($sformatf("TREE_INDEX reads %08h", value));
    apb_write(ADDRESS_TREE_LO, 32'hdeadbeef);
    apb_read(ADDRESS_TREE_LO, value);
    if (value != 32'hdeadbeef) fail($sformatf("TREE_LO reads %08h", value));
    apb_read(ADDRESS_STATUS, value);
    if (value != 32'h3) fail($sformatf("STATUS reads %08h with a staged entry", value));
    apb_write(ADDRESS_TREE_HI, 32'h0badcafe);
    apb_read(ADDRESS_TREE_HI, value);
    if (value != 32'h0badcafe) fail($sformatf("TREE_HI reads %08h", value));

    // back-to-back reads
    burst_addresses = '{ADDRESS_ID, ADDRESS_TREE_LO, ADDRESS_TIMEOUT, ADDRESS_TREE_HI, ADDRESS_ID};
    apb_read_burst(burst_addresses, burst_values);
    burst_expected = '{ID_VALUE, 32'hdeadbeef, 32'h0, 32'h0badcafe, ID_VALUE};
    foreach (burst_expected[i]) begin
      if (burst_values.size() <= i || burst_values[i] != burst_expected[i]) begin
        fail($sformatf("read %0d of a burst gives %08h, expected %08h", i,
                       burst_values.size() > i ? burst_values[i] : 32'hx, burst_expected[i]));
      end
    end

    // refused transfers change nothing
    apb_expect(1'b1, ADDRESS_ID, 32'h0, 1'b1);
    apb_expect(1'b1, ADDRESS_STATUS, 32'h0, 1'b1);
    apb_expect(1'b1, ADDRESS_COUNT + 12'h4, 32'h55, 1'b1);
    apb_expect(1'b0, ADDRESS_TREE_CMD, 32'h0, 1'b1);
    apb_expect(1'b1, ADDRESS_TREE_CMD, 32'h0, 1'b1);
    apb_expect(1'b1, ADDRESS_TREE_CMD, 32'h3, 1'b1);
    apb_read(ADDRESS_STATUS, value);
    if (value != 32'h3) fail($sformatf("STATUS reads %08h after refused commands", value));
    apb_read(ADDRESS_COUNT + 12'h4, value);
    if (value != 32'h0) fail($sformatf("COUNT_BEAT1 reads %08h after a refused write", value));
    apb_read(ADDRESS_TREE_LO, value);
    if (value != 32'hdeadbeef) fail($sformatf("TREE_LO reads %08h after refused commands", value));
    apb_write(ADDRESS_TREE_CMD, 32'h2);
    apb_read(ADDRESS_STATUS, value);
    if (value != 32'h1) fail($sformatf("STATUS reads %08h after a table read", value));

    // staged halves change nothing until the commit
    tree_check(8'hab);
    tree_setup(8'h12, OP_MIN, TYPE_FP32, 8'd77, 16'h00ff, 16'h1234);
    tree_check(8'h12);
    apb_write(ADDRESS_TREE_INDEX, 32'h12);
    apb_write(ADDRESS_TREE_LO, 32'h0);
    apb_write(ADDRESS_TREE_HI, 32'h0);
    send_child(1'b0, 8'h12, 16'h1235, 0, KIND_ACK);
    tree_check(8'h12);
    tree_commit(8'hff, make_entry(1'b1, OP_MAX, TYPE_BF16, 8'd200, 16'h8001, 8'd255, 16'hffff, 8'd0));
    tree_commit(8'h00, make_entry(1'b1, OP_SUM, TYPE_INT32, 8'd0, 16'h0001, 8'd0, 16'h0000, 8'd0));
    tree_check(8'hff);
    tree_check(8'h00);
    tree_check(8'h12);

    // undefined addresses
    undefined = '{12'h020, 12'h024, 12'h03c, 12'h060, 12'h100, 12'h800, 12'hffc, 12'h002};
    foreach (undefined[i]) begin
      apb_expect(1'b0, undefined[i], 32'd0, 1'b1);
      apb_expect(1'b1, undefined[i], 32'h12345678, 1'b1);
    end
    apb_read(ADDRESS_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h after undefined accesses", value));

    // table reads beside a port-0 stream that leaves every fifth cycle free: each read takes a
    // free cycle, so port 0 never stalls. A pclk cycle is about twelve clk cycles, so a period of
    // four would meet every read at one phase of the stream; five meets them at every phase.
    tree_check(8'h12);
    apb_write(ADDRESS_TREE_INDEX, 32'h12);
    for (int beat = 0; beat < 1200; beat++) begin
      void'(queue_beat(1'b0, 8'd99, 8'd0, 16'(beat), 4'd0, '0, KIND_NACK_TREE));
    end
    offer_period[0] = 5;
    wait_cycles(40);
    low = ready_low_cycles[0];
    for (int read = 0; read < 8; read++) begin
      apb_write(ADDRESS_TREE_CMD, 32'h2);
    end
    high = ready_low_cycles[0];
    if (high != low) begin
      fail($sformatf("table reads stalled port 0 for %0d cycles while it left free cycles", high - low));
    end
    wait_quiet(2000);
    offer_period[0] = 0;
    apb_read(ADDRESS_TREE_LO, value);
    word[31:0] = value;
    apb_read(ADDRESS_TREE_HI, value);
    word[63:32] = value;
    if (word != model.table_state.word(8'h12)) begin
      fail($sformatf("tree 18 reads %016h beside a port-0 stream, expected %016h", word,
                     model.table_state.word(8'h12)));
    end

    // counters and table reads during traffic
    set_scanner(1'b1, 65535);
    generator_on = 1'b1;
    traffic_setup(8, 32, 254);
    wait_cycles(300);
    for (int read = 0; read < 6; read++) begin
      low = count_beats[read % 2];
      apb_read(ADDRESS_COUNT + 12'(4 * (read % 2)), value);
      high = count_beats[read % 2];
      if (longint'(value) + 4 < low || longint'(value) > high) begin
        fail($sformatf("beat counter %0d reads %0d during traffic, bench counted %0d to %0d",
                       read % 2, value, low, high));
      end
      apb_read(ADDRESS_STATUS, value);
      if (value[0] != 1'b1) fail($sformatf("STATUS reads %08h during traffic", value));
      tree_check_moving(traffic_trees[read]);
    end
    apb_read(ADDRESS_COUNT + 12'h8, results_first);
    wait_cycles(200);
    apb_read(ADDRESS_COUNT + 12'h8, results_second);
    if (results_second == results_first) fail("result counter does not move during traffic");
    stop_traffic();
    wait_quiet(5000);
    check_counters();
    foreach (traffic_trees[i]) begin
      if (i < 3) begin
        tree_check(traffic_trees[i]);
      end
    end
  endtask

  // resets of each domain, alone and together
  task assert_apb_reset();
    bus.presetn = 1'b0;
  endtask

  task release_apb_reset();
    while ($realtime - last_pclk_rise_time < 0.005 || last_pclk_rise_time + apb_period_ns - $realtime < 0.005) begin
      #0.001;
    end
    bus.presetn = 1'b1;
    apb_release_edge = pclk_count;
    apb_release_time = $realtime;
  endtask

  task apb_reset(real length_ns);
    assert_apb_reset();
    #(length_ns);
    release_apb_reset();
  endtask

  // presents one beat on each port from now on, to meet the first ready cycle
  task hold_beats_after_reset(bit [7:0] tree);
    first_beat_check[0] = 1'b1;
    first_beat_check[1] = 1'b1;
    void'(queue_beat(1'b0, tree, 8'd0, 16'd1, 4'd0, '0, KIND_NACK_TREE));
    void'(queue_beat(1'b1, tree, 8'd0, 16'd2, 4'd0, '0, KIND_NACK_TREE));
  endtask

  // control accesses from the core reset's end until the first one is taken
  task first_access_after_core_reset();
    bit [31:0] value;
    bit [31:0] read_data;
    bit error;
    bit done;
    int refused;
    bit served;
    refused = 0;
    value = 32'h0;
    do begin
      value = value + 32'd1;
      apb_access(1'b1, ADDRESS_TREE_INDEX, value, read_data, error, done);
      if (!error && done && apb_setup_time < core_release_time + 100.0) begin
        fail("an access that started during the sweep was served");
      end
      // served exactly when the first pclk edge of the setup cycle comes at or after the third
      // pclk edge after the clk edge at which tready rose
      served = ready_seen && apb_setup_edge + 1 >= ready_pclk_edge + APB_READY_EDGE;
      if (done && !error && !served) begin
        fail($sformatf("an access sampled at pclk edge %0d after tready rose was served",
                       apb_setup_edge + 1 - ready_pclk_edge));
      end
      if (done && error && served) begin
        fail($sformatf("an access sampled at pclk edge %0d after tready rose was refused",
                       apb_setup_edge + 1 - ready_pclk_edge));
      end
      if (error) begin
        refused++;
        if (apb_last_wait != 0 && apb_setup_time >= core_reset_time + 4.0 * apb_period_ns
            && apb_setup_time >= apb_release_time + 4.0 * apb_period_ns) begin
          fail("a refused access did not complete in its first access cycle");
        end
      end
    end while ((error || !done) && refused < 500);
    apb_read(ADDRESS_TREE_INDEX, read_data);
    if (read_data != {24'd0, value[7:0]}) begin
      fail($sformatf("first write after core ready lost: TREE_INDEX reads %0d, wrote %0d",
                     read_data, value[7:0]));
    end
    apb_read(ADDRESS_CTRL, read_data);
    if (read_data != 32'd0) fail("CTRL not cleared by the core reset");
    apb_read(ADDRESS_TIMEOUT, read_data);
    if (read_data != 32'd0) fail("TIMEOUT not cleared by the core reset");
  endtask

  task short_traffic(int trees, int cycles);
    set_scanner(1'b1, 65535);
    generator_on = 1'b1;
    traffic_setup(trees, 0, 255);
    wait_cycles(cycles);
  endtask

  task settle_traffic();
    stop_traffic();
    wait_quiet(5000);
    check_counters();
    traffic_clear();
  endtask

  task test_resets();
    bit [31:0] value;
    bit [31:0] read_data;
    bit error;
    bit done;
    power_on_reset();

    // core reset alone in mid-traffic, at the minimum length
    short_traffic(4, 400);
    core_reset(core_reset_min_ns);
    hold_beats_after_reset(8'd9);
    first_access_after_core_reset();
    wait_quiet(1000);
    tree_check(8'd9);
    check_counters();
    short_traffic(4, 300);
    settle_traffic();

    // control reset alone in mid-traffic, with a transfer open
    set_scanner(1'b1, 65535);
    generator_on = 1'b1;
    traffic_setup(3, 0, 255);
    apb_write(ADDRESS_TIMEOUT, 32'h4321);
    fork
      apb_access(1'b0, ADDRESS_ID, 32'd0, read_data, error, done);
      begin
        @(negedge bus.pclk);
        @(negedge bus.pclk);
        #1.3;
        apb_reset(apb_reset_min_ns);
      end
    join
    // the first cycle after the reset ends
    apb_access(1'b0, ADDRESS_ID, 32'd0, read_data, error, done);
    if (!done || error || read_data != ID_VALUE) begin
      fail($sformatf("first read after presetn: done %0d error %0d data %08h", done, error, read_data));
    end
    apb_read(ADDRESS_TIMEOUT, read_data);
    if (read_data[15:0] != 16'h4321) fail("TIMEOUT changed by presetn");
    wait_cycles(200);
    settle_traffic();

    // pready low while presetn is low, with a transfer held on the bus
    @(negedge bus.pclk);
    bus.psel = 1'b1;
    bus.pwrite = 1'b0;
    bus.paddr = ADDRESS_ID;
    assert_apb_reset();
    @(negedge bus.pclk);
    bus.penable = 1'b1;
    repeat (4) @(negedge bus.pclk);
    bus.psel = 1'b0;
    bus.penable = 1'b0;
    #(apb_reset_min_ns);
    release_apb_reset();
    apb_read(ADDRESS_ID, read_data);

    // a control reset while a table read waits for a free read cycle beside a port-0 stream:
    // the core side finishes the read without an acknowledge, and the next transfers are served
    for (int beat = 0; beat < 300; beat++) begin
      void'(queue_beat(1'b0, 8'd99, 8'd0, 16'(beat), 4'd0, '0, KIND_NACK_TREE));
    end
    apb_write(ADDRESS_TREE_INDEX, 32'd9);
    fork
      apb_access(1'b1, ADDRESS_TREE_CMD, 32'd2, read_data, error, done);
      begin
        // the request rises at the edge after the setup cycle begins
        @(negedge bus.pclk);
        #(0.5 * apb_period_ns + 1.0);
        apb_reset(apb_reset_min_ns);
      end
    join
    apb_access(1'b0, ADDRESS_ID, 32'd0, read_data, error, done);
    if (!done || error || read_data != ID_VALUE) begin
      fail($sformatf("read after a reset under a table read: done %0d error %0d data %08h", done, error, read_data));
    end
    tree_check(8'd9);
    wait_quiet(2000);

    // a reset in each cycle of a transfer between the clocks
    for (int phase = 0; phase < 12; phase++) begin
      for (int domain = 0; domain < 2; domain++) begin
        fork
          apb_access(1'b1, ADDRESS_TIMEOUT, 32'(100 + phase), read_data, error, done);
          begin
            repeat (phase) @(negedge bus.pclk);
            #(0.1 + 0.7 * real'(random_range(0, 10)));
            if (domain == 0) begin
              apb_reset(apb_reset_min_ns);
            end else begin
              core_reset(core_reset_min_ns);
            end
          end
        join
        if (domain == 1) begin
          wait_core_ready();
          apb_read(ADDRESS_TIMEOUT, read_data);
          if (read_data != 32'd0) begin
            fail($sformatf("TIMEOUT reads %0d after a core reset in cycle %0d of a write", read_data, phase));
          end
        end
        apb_write(ADDRESS_TIMEOUT, 32'(500 + phase));
        apb_read(ADDRESS_TIMEOUT, read_data);
        if (read_data[15:0] != 16'(500 + phase)) begin
          fail($sformatf("TIMEOUT reads %0d after a %s reset in cycle %0d of a transfer",
                         read_data[15:0], domain == 0 ? "control" : "core", phase));
        end
      end
    end
    wait_quiet(1000);
    check_counters();

    // both resets together from a busy state, at the minimum length and longer
    for (int round = 0; round < 3; round++) begin
      short_traffic(3, 300);
      apb_write(ADDRESS_TREE_INDEX, 32'd5);
      fork
        begin
          core_reset(round == 0 ? core_reset_min_ns : core_reset_min_ns + real'(random_range(0, 200)));
          hold_beats_after_reset(8'd11);
        end
        begin
          #(real'(random_range(0, 4000)) * 0.001);
          apb_reset(round == 0 ? apb_reset_min_ns : apb_reset_min_ns + real'(random_range(0, 200)));
        end
      join
      first_access_after_core_reset();
      wait_quiet(1000);
      check_counters();
    end
    short_traffic(4, 500);
    settle_traffic();
  endtask

  // arithmetic through the whole engine
  task arith_operation(bit [7:0] tree, bit [255:0] values[$]);
    bit [15:0] seq;
    int tag;
    seq = next_seq[tree];
    next_seq[tree] = seq + 16'd1;
    tag = 0;
    foreach (values[i]) begin
      tag = queue_beat(1'(i % 2), tree, tree_epoch[tree], seq, 4'(i), values[i], KIND_ACK);
    end
    wait_tag(tag);
  endtask

  function bit [255:0] lanes32(bit [31:0] values[8]);
    bit [255:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[32*lane +: 32] = values[lane];
    end
    return data;
  endfunction

  function bit [255:0] lanes16(bit [15:0] values[16]);
    bit [255:0] data;
    for (int element = 0; element < 16; element++) begin
      data[16*element +: 16] = values[element];
    end
    return data;
  endfunction

  task test_arith();
    bit [7:0] trees[3][3];
    bit [255:0] values[$];
    bit [31:0] a[8];
    bit [31:0] b[8];
    bit [31:0] c[8];
    bit [15:0] d[16];
    bit [15:0] e[16];
    bit [7:0] tree;
    power_on_reset();
    for (int op = 0; op < 3; op++) begin
      for (int dtype = 0; dtype < 3; dtype++) begin
        trees[op][dtype] = 8'(100 + 3 * op + dtype);
        tree_setup(trees[op][dtype], op, dtype, 8'(op + dtype), 16'h0003, claim_mark(trees[op][dtype], 8, 16'd0, 1'b0));
      end
    end
    tree_setup(8'd120, OP_SUM, TYPE_FP32, 8'd1, 16'h0007, claim_mark(8'd120, 8, 16'd0, 1'b0));
    tree_setup(8'd121, OP_SUM, TYPE_FP32, 8'd1, 16'h0001, claim_mark(8'd121, 8, 16'd0, 1'b0));
    tree_setup(8'd122, OP_SUM, TYPE_BF16, 8'd1, 16'h0001, claim_mark(8'd122, 8, 16'd0, 1'b0));

    // fp32 sums: ties to even, overflow, cancellation, subnormals and NaN
    a = '{32'h3f800000, 32'h3f800001, 32'h3f800000, 32'h7f7fffff, 32'h00800000, 32'h80000000, 32'h3fc00000, 32'h00000001};
    b = '{32'h33800000, 32'h33800000, 32'h33800001, 32'h7f7fffff, 32'h80800001, 32'h80000000, 32'hbfc00000, 32'h00000001};
    values = '{lanes32(a), lanes32(b)};
    arith_operation(trees[OP_SUM][TYPE_FP32], values);
    a = '{32'h7f800000, 32'h7f800000, 32'h7fc00000, 32'h7f800001, 32'hff800000, 32'h00400000, 32'h80400000, 32'h4b800000};
    b = '{32'hff800000, 32'h3f800000, 32'h3f800000, 32'h00000000, 32'hff7fffff, 32'h3f800000, 32'h00000000, 32'hbf800000};
    values = '{lanes32(a), lanes32(b)};
    arith_operation(trees[OP_SUM][TYPE_FP32], values);
    a = '{32'h00ffffff, 32'h01000000, 32'h3f7fffff, 32'h4b7fffff, 32'hcb7fffff, 32'h3f800000, 32'h00800001, 32'h80800000};
    b = '{32'h80fffffe, 32'h80ffffff, 32'h33000000, 32'h3f000000, 32'hbf000000, 32'hb3800000, 32'h80800000, 32'h00800000};
    values = '{lanes32(a), lanes32(b)};
    arith_operation(trees[OP_SUM][TYPE_FP32], values);

    // three operands, where the order of the sum matters
    a = '{32'h4b800000, 32'h3f800000, 32'h7f7fffff, 32'h3f800000, 32'h00000000, 32'h80000000, 32'h7f800000, 32'h5f000000};
    b = '{32'h3f800000, 32'h4b800000, 32'h7f7fffff, 32'h33800000, 32'h80000000, 32'h80000000, 32'h7f800000, 32'hdf000000};
    c = '{32'h3f800000, 32'hcb800000, 32'hff7fffff, 32'h33800000, 32'h80000000, 32'h00000000, 32'hff800000, 32'h3f800000};
    values = '{lanes32(a), lanes32(b), lanes32(c)};
    arith_operation(8'd120, values);

    // min and max: signed zeros, NaN, infinities and flushed subnormals
    a = '{32'h80000000, 32'h00000000, 32'h7fc00000, 32'h3f800000, 32'h00000001, 32'h80000001, 32'hff800000, 32'h7f800000};
    b = '{32'h00000000, 32'h80000000, 32'h3f800000, 32'h7f800001, 32'h00000000, 32'h00000000, 32'hc0000000, 32'h7f7fffff};
    values = '{lanes32(a), lanes32(b)};
    arith_operation(trees[OP_MIN][TYPE_FP32], values);
    arith_operation(trees[OP_MAX][TYPE_FP32], values);
    a = '{32'hbf800000, 32'h3f800000, 32'hc0000000, 32'h807fffff, 32'h40000000, 32'h3f800001, 32'hff7fffff, 32'h00800000};
    b = '{32'h3f800000, 32'hbf800000, 32'hbf800000, 32'h807ffffe, 32'h40000001, 32'h3f800000, 32'hff800000, 32'h007fffff};
    values = '{lanes32(a), lanes32(b)};
    arith_operation(trees[OP_MIN][TYPE_FP32], values);
    arith_operation(trees[OP_MAX][TYPE_FP32], values);

    // int32: wrap and signed order
    a = '{32'h7fffffff, 32'h80000000, 32'hffffffff, 32'h00000000, 32'h80000000, 32'h7fffffff, 32'h00000005, 32'hfffffffb};
    b = '{32'h00000001, 32'hffffffff, 32'h00000001, 32'h00000000, 32'h7fffffff, 32'h80000000, 32'hfffffffb, 32'h00000005};
    values = '{lanes32(a), lanes32(b)};
    arith_operation(trees[OP_SUM][TYPE_INT32], values);
    arith_operation(trees[OP_MIN][TYPE_INT32], values);
    arith_operation(trees[OP_MAX][TYPE_INT32], values);

    // bf16: the same cases with a 7-bit fraction
    d = '{16'h3f80, 16'h3f81, 16'h3f80, 16'h7f7f, 16'h0080, 16'h8000, 16'h3fc0, 16'h0001,
          16'h7f80, 16'h7f80, 16'h7fc0, 16'h7f81, 16'hff80, 16'h0040, 16'h8040, 16'h00ff};
    e = '{16'h3b80, 16'h3b80, 16'h3b81, 16'h7f7f, 16'h8081, 16'h8000, 16'hbfc0, 16'h0001,
          16'hff80, 16'h3f80, 16'h3f80, 16'h0000, 16'hff7f, 16'h3f80, 16'h0000, 16'h80fe};
    values = '{lanes16(d), lanes16(e)};
    arith_operation(trees[OP_SUM][TYPE_BF16], values);
    arith_operation(trees[OP_MIN][TYPE_BF16], values);
    arith_operation(trees[OP_MAX][TYPE_BF16], values);
    d = '{16'h8000, 16'h0000, 16'h7fc0, 16'h3f80, 16'h0001, 16'h8001, 16'hff80, 16'h7f80,
          16'hbf80, 16'h3f80, 16'hc000, 16'h807f, 16'h4000, 16'h3f81, 16'hff7f, 16'h0080};
    e = '{16'h0000, 16'h8000, 16'h3f80, 16'h7f81, 16'h0000, 16'h0000, 16'hc000, 16'h7f7f,
          16'h3f80, 16'hbf80, 16'hbf80, 16'h807e, 16'h4001, 16'h3f80, 16'hff80, 16'h007f};
    values = '{lanes16(d), lanes16(e)};
    arith_operation(trees[OP_SUM][TYPE_BF16], values);
    arith_operation(trees[OP_MIN][TYPE_BF16], values);
    arith_operation(trees[OP_MAX][TYPE_BF16], values);

    // one contribution alone is passed through canonical
    a = '{32'h7f800001, 32'hffc12345, 32'h00000001, 32'h807fffff, 32'h3f800000, 32'h7f800000, 32'h80000000, 32'h00800000};
    values = '{lanes32(a)};
    arith_operation(8'd121, values);
    d = '{16'h7f81, 16'hffc1, 16'h0001, 16'h807f, 16'h3f80, 16'h7f80, 16'h8000, 16'h0080,
          16'h0000, 16'h0040, 16'h8040, 16'hff80, 16'h7fff, 16'h4049, 16'hc049, 16'h0100};
    values = '{lanes16(d)};
    arith_operation(8'd122, values);
    wait_quiet(1000);

    // cancellations that leave every leading-zero count of the exact difference, in every lane,
    // half and slice: eight consecutive sequences of a tree cover the eight slices. The second
    // set of rounds takes the larger exponent down to 1 to 10, where the normalization shift
    // meets the bottom of the range and the sum is flushed to zero or stays normal
    tree_setup(8'd123, OP_SUM, TYPE_FP32, 8'd1, 16'h0003, claim_mark(8'd123, 8, 16'd0, 1'b0));
    tree_setup(8'd124, OP_SUM, TYPE_BF16, 8'd1, 16'h0003, claim_mark(8'd124, 8, 16'd0, 1'b0));
    for (int pass = 0; pass < 2; pass++) begin
      for (int round = 0; round < 25 + 9; round++) begin
        for (int slice = 0; slice < 8; slice++) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (round < 25) begin
              cancel_pair(23, (lane + round) % 25, a[lane], b[lane], pass * (1 + (slice + lane) % 9));
            end else begin
              bit [31:0] upper_a;
              bit [31:0] upper_b;
              bit [31:0] lower_a;
              bit [31:0] lower_b;
              cancel_pair(7, (lane + round) % 9, upper_a, upper_b, pass * (1 + (slice + lane + 4) % 9));
              cancel_pair(7, (lane + round + 4) % 9, lower_a, lower_b, pass * (1 + (slice + lane) % 9));
              a[lane] = {upper_a[15:0], lower_a[15:0]};
              b[lane] = {upper_b[15:0], lower_b[15:0]};
            end
          end
          values = '{lanes32(a), lanes32(b)};
          arith_operation(round < 25 ? 8'd123 : 8'd124, values);
        end
        wait_quiet(1000);
      end
    end

    // random operands heavy in special values, up to sixteen a sum
    for (int op = 0; op < 3; op++) begin
      for (int dtype = 0; dtype < 3; dtype++) begin
        tree = trees[op][dtype];
        tree_setup(tree, op, dtype, tree_epoch[tree] + 8'd1, 16'hffff, claim_mark(tree, 16, model.mark(tree), 1'b1));
      end
    end
    for (int round = 0; round < 90; round++) begin
      tree = trees[round % 3][(round / 3) % 3];
      values.delete();
      for (int child = 0; child < 16; child++) begin
        bit [255:0] data;
        for (int lane = 0; lane < 8; lane++) begin
          if (tree_dtype[tree] == TYPE_FP32) begin
            data[32*lane +: 32] = chance(30) ? special_float(23) : random_float(23);
          end else if (tree_dtype[tree] == TYPE_BF16) begin
            data[32*lane +: 32] = {16'(chance(30) ? special_float(7) : random_float(7)),
                                   16'(chance(30) ? special_float(7) : random_float(7))};
          end else begin
            data[32*lane +: 32] = chance(30) ? special_int() : next_random();
          end
        end
        values.push_back(data);
      end
      arith_operation(tree, values);
      if (round % 9 == 8) begin
        wait_quiet(1000);
      end
    end
  endtask

  // two operands of opposite sign whose exact sum starts with the given number of zeros, counted
  // over the hidden bit, the fraction and one guard bit; no zeros asks for an exact zero. The
  // smaller exponent is low_exponent, or random in 60 to 190 when that is 0
  task cancel_pair(int fraction_bits, int zeros, output bit [31:0] first, output bit [31:0] second,
                   input int low_exponent = 0);
    longint unit;
    longint difference;
    longint larger;
    longint smaller;
    int exponent;
    bit sign;
    unit = longint'(1) << fraction_bits;
    exponent = low_exponent != 0 ? low_exponent : random_range(60, 190);
    sign = chance(50);
    if (zeros == 0) begin
      larger = unit + longint'(next_random()) % unit;
      first = (32'(sign) << (fraction_bits + 8)) | (32'(exponent) << fraction_bits) | 32'(larger - unit);
      second = first ^ (32'd1 << (fraction_bits + 8));
    end else if (zeros == fraction_bits + 1 || chance(50)) begin
      // exponents one apart: twice the larger mantissa less the smaller
      difference = (longint'(1) << (fraction_bits + 1 - zeros));
      difference = difference + longint'(next_random()) % difference;
      larger = (unit + difference + 1) / 2;
      larger = larger < unit ? unit : larger;
      larger = larger + longint'(next_random()) % ((2 * unit + difference + 1) / 2 - larger);
      smaller = 2 * larger - difference;
      first = (32'(sign) << (fraction_bits + 8)) | (32'(exponent + 1) << fraction_bits) | 32'(larger - unit);
      second = (32'(!sign) << (fraction_bits + 8)) | (32'(exponent) << fraction_bits) | 32'(smaller - unit);
    end else begin
      // equal exponents
      difference = longint'(1) << (fraction_bits - zeros);
      difference = difference + longint'(next_random()) % difference;
      larger = unit + difference + longint'(next_random()) % (unit - difference);
      smaller = larger - difference;
      first = (32'(sign) << (fraction_bits + 8)) | (32'(exponent) << fraction_bits) | 32'(larger - unit);
      second = (32'(!sign) << (fraction_bits + 8)) | (32'(exponent) << fraction_bits) | 32'(smaller - unit);
    end
    if (chance(50)) begin
      {first, second} = {second, first};
    end
  endtask

  function bit [31:0] special_float(int fraction_bits);
    bit [31:0] sign;
    bit [31:0] fraction;
    sign = chance(50) ? (32'd1 << (fraction_bits + 8)) : 32'd0;
    fraction = 32'(next_random()) & ((32'd1 << fraction_bits) - 1);
    case (random_range(0, 7))
      0: return sign;
      1: return sign | fraction;
      2: return sign | (32'd255 << fraction_bits);
      3: return sign | (32'd255 << fraction_bits) | fraction | 32'd1;
      4: return sign | (32'd254 << fraction_bits) | fraction;
      5: return sign | (32'd1 << fraction_bits) | fraction;
      6: return sign | (32'(random_range(1, 3)) << fraction_bits) | fraction;
      default: return sign | (32'd127 << fraction_bits) | (fraction & 32'h7);
    endcase
  endfunction

  function bit [31:0] special_int();
    case (random_range(0, 4))
      0: return 32'h7fffffff;
      1: return 32'h80000000;
      2: return 32'hffffffff;
      3: return 32'h00000000;
      default: return 32'h00000001;
    endcase
  endfunction
