  // random operations over the trees that the generator may use
  open_operation open_operations[$];
  open_operation operation_of_tag[int];
  bit [7:0] traffic_trees[$];
  bit [15:0] next_seq[256];
  bit slot_reserved[1024];
  int open_target;
  int dup_percent;
  int retry_percent;
  longint starved_cycles;
  int fewest_open;
  bit traffic_closing;
  bit slot_claimed[1024];
  bit [7:0] completed_tree[$];
  bit [15:0] completed_seq[$];

  // bench copy of each tree's settings
  bit [15:0] tree_child_set[256];
  int tree_op[256];
  int tree_dtype[256];
  bit [7:0] tree_epoch[256];

  function void traffic_clear();
    open_operations.delete();
    operation_of_tag.delete();
    traffic_trees.delete();
    completed_tree.delete();
    completed_seq.delete();
    for (int index = 0; index < 1024; index++) begin
      slot_reserved[index] = 1'b0;
    end
    open_target = 64;
    dup_percent = 4;
    retry_percent = 0;
  endfunction

  function bit [15:0] random_child_set(int size);
    bit [15:0] set;
    int child;
    set = '0;
    while ($countones(set) < size) begin
      child = random_range(0, 15);
      set[child] = 1'b1;
    end
    return set;
  endfunction

  // open one more operation if some tree has room
  function void traffic_refill();
    open_operation operation;
    bit [7:0] tree;
    bit [15:0] seq;
    bit [9:0] index;
    int attempts;
    int order[$];
    attempts = 0;
    while (open_operations.size() < open_target && attempts < 12 && traffic_trees.size() > 0) begin
      attempts++;
      tree = traffic_trees[random_range(0, traffic_trees.size() - 1)];
      seq = next_seq[tree];
      if (serial_distance(seq, model.mark(tree)) > WINDOW) begin
        continue;
      end
      index = slot_index(tree, seq);
      if (slot_reserved[index] || !model.slot_quiet(index, cycle + 1)) begin
        continue;
      end
      operation = new();
      operation.tree = tree;
      operation.epoch = tree_epoch[tree];
      operation.seq = seq;
      operation.index = index;
      operation.dtype = tree_dtype[tree];
      operation.unaccepted = 0;
      operation.closed = 1'b0;
      for (int child = 0; child < 16; child++) begin
        if (tree_child_set[tree][child]) begin
          order.push_back(child);
        end
      end
      while (order.size() > 0) begin
        int pick;
        pick = random_range(0, order.size() - 1);
        operation.remaining.push_back(4'(order[pick]));
        order.delete(pick);
      end
      slot_reserved[index] = 1'b1;
      next_seq[tree] = seq + 16'd1;
      open_operations.push_back(operation);
    end
  endfunction

  function bit generate_beat(bit port, output beat_t beat);
    open_operation operation;
    int pick;
    bit [3:0] child;
    bit [7:0] tree;
    bit [15:0] seq;

    // a late retry of a finished operation now and then
    if (!traffic_closing && retry_percent > 0 && completed_tree.size() > 0 && chance(retry_percent)) begin
      pick = random_range(0, completed_tree.size() - 1);
      tree = completed_tree[pick];
      seq = completed_seq[pick];
      beat.user = ingress_user(tree, tree_epoch[tree], seq, 4'(first_child(tree_child_set[tree])));
      beat.data = random_data(tree_dtype[tree]);
      beat.tag = next_tag;
      beat.expect_kind = KIND_LATE;
      next_tag++;
      return 1'b1;
    end

    if (!traffic_closing) begin
      traffic_refill();
      if (open_operations.size() < fewest_open) begin
        fewest_open = open_operations.size();
      end
    end
    if (open_operations.size() == 0) begin
      starved_cycles++;
      return 1'b0;
    end
    // a slice at random, then one of its open operations, so that the load per slice is uniform
    pick = -1;
    for (int attempt = 0; attempt < 4 && pick < 0; attempt++) begin
      int slice;
      int candidates[$];
      slice = random_range(0, 7);
      foreach (open_operations[i]) begin
        if (int'(open_operations[i].index & 10'd7) == slice) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() > 0) begin
        pick = candidates[random_range(0, candidates.size() - 1)];
      end
    end
    if (pick < 0) begin
      pick = random_range(0, open_operations.size() - 1);
    end
    operation = open_operations[pick];
    if (operation.sent.size() > 0 && chance(dup_percent)) begin
      child = operation.sent[random_range(0, operation.sent.size() - 1)];
    end else begin
      child = operation.remaining.pop_front();
      operation.sent.push_back(child);
    end
    if (operation.remaining.size() == 0) begin
      operation.closed = 1'b1;
      open_operations.delete(pick);
    end
    beat.user = ingress_user(operation.tree, operation.epoch, operation.seq, child);
    beat.data = random_data(operation.dtype);
    beat.tag = next_tag;
    beat.expect_kind = -1;
    next_tag++;
    operation.unaccepted++;
    operation_of_tag[beat.tag] = operation;
    return 1'b1;
  endfunction

  function int first_child(bit [15:0] set);
    for (int child = 0; child < 16; child++) begin
      if (set[child]) begin
        return child;
      end
    end
    return 0;
  endfunction

  function void traffic_accepted(int tag);
    open_operation operation;
    if (!operation_of_tag.exists(tag)) begin
      return;
    end
    operation = operation_of_tag[tag];
    operation_of_tag.delete(tag);
    operation.unaccepted--;
    if (operation.closed && operation.unaccepted == 0) begin
      slot_reserved[operation.index] = 1'b0;
    end
  endfunction

  function void traffic_result(bit [63:0] user);
    if (retry_percent > 0) begin
      completed_tree.push_back(user[7:0]);
      completed_seq.push_back(user[31:16]);
      if (completed_tree.size() > 64) begin
        void'(completed_tree.pop_front());
        void'(completed_seq.pop_front());
      end
    end
  endfunction

  // the generator finishes every operation it has opened before it stops
  task stop_traffic();
    int waited;
    traffic_closing = 1'b1;
    waited = 0;
    while (open_operations.size() > 0 && waited < 20000) begin
      @(posedge bus.clk);
      waited++;
    end
    generator_on = 1'b0;
    traffic_closing = 1'b0;
  endtask

  // a mark for a directed tree whose next span sequences fall in an aligned block of slots
  // that no other directed tree holds; with after set, the mark is 8 to 32,767 past it
  function bit [15:0] claim_mark(bit [7:0] tree, int span, bit [15:0] after, bit need_after);
    int size;
    bit [9:0] fold;
    bit [9:0] block;
    bit [9:0] low;
    bit [5:0] page;
    bit [15:0] mark;
    bit free;
    size = 1;
    while (size < span) begin
      size = size * 2;
    end
    for (int attempt = 0; attempt < 4000; attempt++) begin
      page = 6'(next_random());
      block = 10'(random_range(0, 1024 / size - 1) * size);
      fold = {tree[1:0], tree} ^ {4'd0, page};
      low = block ^ (fold & ~10'(size - 1));
      mark = {page, low} - 16'd1;
      if (need_after && (serial_distance(mark, after) < WINDOW || serial_distance(mark, after) > 32767)) begin
        continue;
      end
      free = 1'b1;
      for (int offset = 0; offset < size; offset++) begin
        free = free && !slot_claimed[block + 10'(offset)] && model.slot_quiet(block + 10'(offset), cycle + 1);
      end
      if (free) begin
        for (int offset = 0; offset < size; offset++) begin
          slot_claimed[block + 10'(offset)] = 1'b1;
        end
        return mark;
      end
    end
    fail($sformatf("no free block of %0d slots for tree %0d", size, tree));
    return after + 16'd8;
  endfunction

  function void claims_clear();
    for (int index = 0; index < 1024; index++) begin
      slot_claimed[index] = 1'b0;
    end
  endfunction

  // program a tree and remember its settings
  task tree_setup(bit [7:0] tree, int op, int dtype, bit [7:0] epoch, bit [15:0] child_set,
                            bit [15:0] mark);
    bit [7:0] parent;
    parent = 8'(random_range(0, 255));
    tree_commit(tree, make_entry(1'b1, op, dtype, epoch, child_set, parent, mark, 8'd0));
    tree_child_set[tree] = child_set;
    tree_op[tree] = op;
    tree_dtype[tree] = dtype;
    tree_epoch[tree] = epoch;
    next_seq[tree] = mark + 16'd1;
  endtask

  // trees for random traffic, every operation and type, in the given range
  task traffic_setup(int count, int lowest, int highest);
    bit used[256];
    int tree;
    bit [15:0] mark;
    for (int index = 0; index < 256; index++) begin
      used[index] = 1'b0;
    end
    for (int index = 0; index < count; index++) begin
      do begin
        tree = random_range(lowest, highest);
      end while (used[tree]);
      used[tree] = 1'b1;
      // some marks sit just below the wrap of the sequence space
      mark = chance(25) ? 16'(random_range(65528, 65535)) : 16'(next_random());
      tree_setup(8'(tree), index % 3, (index / 3) % 3, 8'(next_random()),
                 random_child_set(random_range(3, 16)), mark);
      traffic_trees.push_back(8'(tree));
    end
  endtask
