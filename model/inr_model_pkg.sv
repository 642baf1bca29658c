package inr_model_pkg;

  // response kinds
  localparam int KIND_EMPTY = 0;
  localparam int KIND_ACK = 1;
  localparam int KIND_DUP = 2;
  localparam int KIND_LATE = 3;
  localparam int KIND_NACK_BUSY = 4;
  localparam int KIND_NACK_EPOCH = 5;
  localparam int KIND_NACK_TREE = 6;
  localparam int KIND_ABORT = 7;
  localparam int KIND_DISPATCH = 8;

  // operations and types
  localparam int OP_SUM = 0;
  localparam int OP_MIN = 1;
  localparam int OP_MAX = 2;
  localparam int TYPE_FP32 = 0;
  localparam int TYPE_BF16 = 1;
  localparam int TYPE_INT32 = 2;

  // slot states
  localparam int SLOT_FREE = 0;
  localparam int SLOT_ACTIVE = 1;
  localparam int SLOT_DONE = 2;

  localparam int WINDOW = 8;
  localparam int AGE_UNIT = 16;

  typedef struct packed {
    bit [2:0] reserved;
    bit [7:0] window;
    bit [15:0] mark;
    bit [7:0] parent;
    bit [15:0] child_set;
    bit [7:0] epoch;
    bit [1:0] dtype;
    bit [1:0] op;
    bit valid;
  } tree_entry_t;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_EMPTY: return "EMPTY";
      KIND_ACK: return "ACK";
      KIND_DUP: return "DUP";
      KIND_LATE: return "LATE";
      KIND_NACK_BUSY: return "NACK_BUSY";
      KIND_NACK_EPOCH: return "NACK_EPOCH";
      KIND_NACK_TREE: return "NACK_TREE";
      KIND_ABORT: return "ABORT";
      default: return "DISPATCH";
    endcase
  endfunction

  // header fields
  function automatic bit [63:0] ingress_user(bit [7:0] tree, bit [7:0] epoch, bit [15:0] seq,
                                             bit [3:0] child);
    return {28'd0, child, seq, epoch, tree};
  endfunction

  function automatic bit [63:0] egress_user(bit [7:0] tree, bit [7:0] epoch, bit [15:0] seq,
                                            bit [7:0] parent, bit [1:0] op, bit [1:0] dtype);
    return {20'd0, dtype, op, parent, seq, epoch, tree};
  endfunction

  function automatic bit [31:0] response_record(int kind, bit port, bit [7:0] tree, bit [3:0] child,
                                                bit [15:0] seq);
    bit [2:0] code;
    code = kind[2:0];
    return {seq, child, tree, port, code};
  endfunction

  // slot hash: slice in [2:0], slot in [9:3]
  function automatic bit [9:0] slot_index(bit [7:0] tree, bit [15:0] seq);
    return seq[9:0] ^ {tree[1:0], tree} ^ {4'b0000, seq[15:10]};
  endfunction

  function automatic int serial_distance(bit [15:0] to, bit [15:0] from);
    bit [15:0] difference;
    difference = to - from;
    return int'($signed(difference));
  endfunction

  // floating point, exponent of 8 bits and fraction_bits of fraction
  function automatic bit [31:0] float_mask(int fraction_bits);
    return (fraction_bits == 23) ? 32'hffffffff : 32'h0000ffff;
  endfunction

  function automatic bit [31:0] float_nan(int fraction_bits);
    return (fraction_bits == 23) ? 32'h7fc00000 : 32'h00007fc0;
  endfunction

  function automatic bit [31:0] float_sign(int fraction_bits);
    return (fraction_bits == 23) ? 32'h80000000 : 32'h00008000;
  endfunction

  function automatic bit float_is_nan(bit [31:0] value, int fraction_bits);
    int exponent;
    bit [31:0] fraction;
    exponent = int'((value >> fraction_bits) & 32'hff);
    fraction = value & ((32'd1 << fraction_bits) - 1);
    return exponent == 255 && fraction != 0;
  endfunction

  // subnormal to signed zero, any NaN to the quiet NaN
  function automatic bit [31:0] float_canonical(bit [31:0] value, int fraction_bits);
    int exponent;
    value = value & float_mask(fraction_bits);
    exponent = int'((value >> fraction_bits) & 32'hff);
    if (float_is_nan(value, fraction_bits)) begin
      return float_nan(fraction_bits);
    end
    if (exponent == 0) begin
      return value & float_sign(fraction_bits);
    end
    return value;
  endfunction

  // round a magnitude worth magnitude * 2^(exponent - bias - fraction_bits) to nearest even
  function automatic bit [31:0] float_round(bit sign, bit [63:0] magnitude, int exponent,
                                            int fraction_bits);
    int msb;
    int shift;
    int exponent_out;
    bit [63:0] mantissa;
    bit [63:0] remainder;
    bit [63:0] half;
    bit [31:0] sign_bits;
    sign_bits = sign ? float_sign(fraction_bits) : 32'd0;
    msb = 63;
    while (magnitude[msb] == 1'b0) begin
      msb = msb - 1;
    end
    shift = msb - fraction_bits;
    exponent_out = exponent + shift;
    if (shift > 0) begin
      mantissa = magnitude >> shift;
      remainder = magnitude & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0])) begin
        mantissa = mantissa + 64'd1;
      end
      if (mantissa == (64'd1 << (fraction_bits + 1))) begin
        mantissa = mantissa >> 1;
        exponent_out = exponent_out + 1;
      end
    end else begin
      mantissa = magnitude << (-shift);
    end
    if (exponent_out <= 0) begin
      return sign_bits;
    end
    if (exponent_out >= 255) begin
      return sign_bits | (32'd255 << fraction_bits);
    end
    return sign_bits | (32'(exponent_out) << fraction_bits)
         | (32'(mantissa) & ((32'd1 << fraction_bits) - 1));
  endfunction

  function automatic bit [31:0] float_add(bit [31:0] a, bit [31:0] b, int fraction_bits);
    bit sign_a;
    bit sign_b;
    int exponent_a;
    int exponent_b;
    int difference;
    bit [31:0] swap;
    longint mantissa_a;
    longint mantissa_b;
    longint sum;
    bit [31:0] sign_bit;
    sign_bit = float_sign(fraction_bits);
    a = a & float_mask(fraction_bits);
    b = b & float_mask(fraction_bits);
    exponent_a = int'((a >> fraction_bits) & 32'hff);
    exponent_b = int'((b >> fraction_bits) & 32'hff);

    // nan and infinity
    if (float_is_nan(a, fraction_bits) || float_is_nan(b, fraction_bits)) begin
      return float_nan(fraction_bits);
    end
    if (exponent_a == 255 && exponent_b == 255) begin
      return ((a ^ b) & sign_bit) != 0 ? float_nan(fraction_bits) : a;
    end
    if (exponent_a == 255) begin
      return a;
    end
    if (exponent_b == 255) begin
      return b;
    end

    // zeros, subnormals included
    if (exponent_a == 0 && exponent_b == 0) begin
      return a & b & sign_bit;
    end
    if (exponent_a == 0) begin
      return b;
    end
    if (exponent_b == 0) begin
      return a;
    end

    // larger exponent first
    if (exponent_b > exponent_a) begin
      swap = a;
      a = b;
      b = swap;
      exponent_a = int'((a >> fraction_bits) & 32'hff);
      exponent_b = int'((b >> fraction_bits) & 32'hff);
    end
    difference = exponent_a - exponent_b;

    // the smaller operand is below a quarter of the larger's unit in the last place
    if (difference > fraction_bits + 3) begin
      return a;
    end

    sign_a = (a & sign_bit) != 0;
    sign_b = (b & sign_bit) != 0;
    mantissa_a = longint'((a & ((32'd1 << fraction_bits) - 1)) | (32'd1 << fraction_bits));
    mantissa_b = longint'((b & ((32'd1 << fraction_bits) - 1)) | (32'd1 << fraction_bits));
    mantissa_a = mantissa_a << difference;
    sum = (sign_a ? -mantissa_a : mantissa_a) + (sign_b ? -mantissa_b : mantissa_b);
    if (sum == 0) begin
      return 32'd0;
    end
    if (sum < 0) begin
      return float_round(1'b1, 64'(-sum), exponent_b, fraction_bits);
    end
    return float_round(1'b0, 64'(sum), exponent_b, fraction_bits);
  endfunction

  // ordering key: -0 below +0
  function automatic bit [31:0] float_key(bit [31:0] value, int fraction_bits);
    bit [31:0] sign_bit;
    sign_bit = float_sign(fraction_bits);
    if ((value & sign_bit) != 0) begin
      return (~value) & float_mask(fraction_bits);
    end
    return value | sign_bit;
  endfunction

  function automatic bit [31:0] float_select(bit [31:0] a, bit [31:0] b, int fraction_bits,
                                             bit maximum);
    a = float_canonical(a, fraction_bits);
    b = float_canonical(b, fraction_bits);
    if (float_is_nan(a, fraction_bits) || float_is_nan(b, fraction_bits)) begin
      return float_nan(fraction_bits);
    end
    if (maximum) begin
      return float_key(a, fraction_bits) >= float_key(b, fraction_bits) ? a : b;
    end
    return float_key(a, fraction_bits) <= float_key(b, fraction_bits) ? a : b;
  endfunction

  function automatic bit [31:0] float_combine(int op, bit [31:0] a, bit [31:0] b,
                                              int fraction_bits);
    case (op)
      OP_SUM: return float_add(a, b, fraction_bits);
      OP_MIN: return float_select(a, b, fraction_bits, 1'b0);
      default: return float_select(a, b, fraction_bits, 1'b1);
    endcase
  endfunction

  // one 32-bit lane
  function automatic bit [31:0] lane_combine(int op, int dtype, bit [31:0] accumulator,
                                             bit [31:0] value);
    bit [31:0] low;
    bit [31:0] high;
    case (dtype)
      TYPE_FP32: return float_combine(op, accumulator, value, 23);
      TYPE_BF16: begin
        low = float_combine(op, {16'd0, accumulator[15:0]}, {16'd0, value[15:0]}, 7);
        high = float_combine(op, {16'd0, accumulator[31:16]}, {16'd0, value[31:16]}, 7);
        return {high[15:0], low[15:0]};
      end
      default: begin
        case (op)
          OP_SUM: return accumulator + value;
          OP_MIN: return $signed(accumulator) <= $signed(value) ? accumulator : value;
          default: return $signed(accumulator) >= $signed(value) ? accumulator : value;
        endcase
      end
    endcase
  endfunction

  function automatic bit [31:0] lane_first(int dtype, bit [31:0] value);
    bit [31:0] low;
    bit [31:0] high;
    case (dtype)
      TYPE_FP32: return float_canonical(value, 23);
      TYPE_BF16: begin
        low = float_canonical({16'd0, value[15:0]}, 7);
        high = float_canonical({16'd0, value[31:16]}, 7);
        return {high[15:0], low[15:0]};
      end
      default: return value;
    endcase
  endfunction

  function automatic bit [255:0] vector_combine(int op, int dtype, bit [255:0] accumulator,
                                                bit [255:0] value);
    bit [255:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[32*lane +: 32] = lane_combine(op, dtype, accumulator[32*lane +: 32],
                                           value[32*lane +: 32]);
    end
    return result;
  endfunction

  function automatic bit [255:0] vector_first(int dtype, bit [255:0] value);
    bit [255:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[32*lane +: 32] = lane_first(dtype, value[32*lane +: 32]);
    end
    return result;
  endfunction

  // aggregation-tree table with epoch, mark and window
  class tree_table;
    tree_entry_t entries[256];

    // set by a commit with valid set, cleared only by a reset
    bit live[256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int tree = 0; tree < 256; tree++) begin
        entries[tree] = '0;
        live[tree] = 1'b0;
      end
    endfunction

    function int head_check(bit [7:0] tree, bit [7:0] epoch, bit [15:0] seq, bit [3:0] child);
      tree_entry_t entry;
      int distance;
      entry = entries[tree];
      if (!entry.valid || entry.op == 2'd3 || entry.dtype == 2'd3 || !entry.child_set[child]) begin
        return KIND_NACK_TREE;
      end
      if (epoch != entry.epoch) begin
        return KIND_NACK_EPOCH;
      end
      distance = serial_distance(seq, entry.mark);
      if (distance <= 0) begin
        return KIND_LATE;
      end
      if (distance <= WINDOW) begin
        return entry.window[distance-1] ? KIND_LATE : KIND_DISPATCH;
      end
      return KIND_NACK_BUSY;
    endfunction

    function void mark_update(bit [7:0] tree, bit [7:0] epoch, bit [15:0] seq);
      int distance;
      if (epoch != entries[tree].epoch) begin
        return;
      end
      distance = serial_distance(seq, entries[tree].mark);
      if (distance <= 0 || distance > WINDOW) begin
        return;
      end
      entries[tree].window[distance-1] = 1'b1;
      while (entries[tree].window[0]) begin
        entries[tree].mark = entries[tree].mark + 16'd1;
        entries[tree].window = entries[tree].window >> 1;
      end
    endfunction

    // returns 1 when the commit is refused
    function bit commit(bit [7:0] tree, bit [63:0] word);
      tree_entry_t update;
      tree_entry_t old;
      update = tree_entry_t'(word);
      old = entries[tree];
      if (live[tree] && update.epoch != old.epoch && serial_distance(update.mark, old.mark) < WINDOW) begin
        return 1'b1;
      end

      // a live tree keeps its mark and window through a commit of its own epoch
      if (live[tree] && update.epoch == old.epoch) begin
        update.mark = old.mark;
        update.window = old.window;
      end
      if (update.valid) begin
        live[tree] = 1'b1;
      end
      entries[tree] = update;
      return 1'b0;
    endfunction

    function bit [63:0] word(bit [7:0] tree);
      return 64'(entries[tree]);
    endfunction
  endclass

  // one expected result on the egress stream
  class result_item;
    bit [7:0] tree;
    bit [7:0] epoch;
    bit [15:0] seq;
    bit [7:0] parent;
    bit [1:0] op;
    bit [1:0] dtype;
    bit [255:0] data;
    longint accepted;

    function bit [63:0] user();
      return egress_user(tree, epoch, seq, parent, op, dtype);
    endfunction
  endclass

  // one expected response record
  class record_item;
    int kind;
    longint accepted;
  endclass

  // transaction-level model of the engine
  class inr_model;
    tree_table table_state;

    // slot protocol, by slot index
    int slot_state[1024];
    bit [7:0] slot_tree[1024];
    bit [15:0] slot_seq[1024];
    bit [7:0] slot_epoch[1024];
    bit [15:0] slot_arrival[1024];
    bit [255:0] slot_accumulator[1024];
    longint slot_last_ack[1024];
    longint slot_last_touch[1024];
    longint slot_release_at[1024];
    bit slot_overdue_reported[1024];

    // expectations
    record_item records[bit [28:0]][$];
    result_item results[bit [31:0]];
    int record_count;
    result_item completed[$];

    // settings seen by the scanner
    bit scanner_enable;
    int timeout;
    longint release_margin;
    longint abort_slack;
    longint abort_limit;
    longint settings_edge;

    // findings
    string errors[$];
    int ambiguous;

    // statistics
    int kind_count[8];
    int result_count;
    longint worst_record_latency;
    longint worst_result_latency;

    function new();
      table_state = new();
      release_margin = 0;
      abort_slack = 0;
      abort_limit = 160;
      reset();
    endfunction

    function void reset();
      table_state.clear();
      for (int index = 0; index < 1024; index++) begin
        slot_state[index] = SLOT_FREE;
        slot_release_at[index] = -1;
        slot_last_ack[index] = 0;
        slot_last_touch[index] = 0;
        slot_overdue_reported[index] = 1'b0;
        slot_tree[index] = '0;
        slot_seq[index] = '0;
        slot_epoch[index] = '0;
        slot_arrival[index] = '0;
        slot_accumulator[index] = '0;
      end
      records.delete();
      results.delete();
      completed.delete();
      record_count = 0;
      scanner_enable = 1'b0;
      timeout = 0;
      settings_edge = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    static function bit [28:0] record_key(bit port, bit [7:0] tree, bit [15:0] seq, bit [3:0] child);
      return {port, tree, seq, child};
    endfunction

    static function bit [31:0] result_key(bit [7:0] tree, bit [7:0] epoch, bit [15:0] seq);
      return {tree, epoch, seq};
    endfunction

    // a release is certain once the result has left and the margin has passed
    function void settle(int index, longint cycle);
      if (slot_state[index] == SLOT_DONE && slot_release_at[index] >= 0
          && cycle >= slot_release_at[index]) begin
        slot_state[index] = SLOT_FREE;
        slot_release_at[index] = -1;
      end
    endfunction

    // free and with no release in flight
    function bit slot_quiet(bit [9:0] index, longint cycle);
      settle(index, cycle);
      return slot_state[index] == SLOT_FREE;
    endfunction

    function bit [15:0] mark(bit [7:0] tree);
      return table_state.entries[tree].mark;
    endfunction

    // entry as the engine may already see it, with results that have not left yet
    function tree_entry_t optimistic_entry(bit [7:0] tree);
      tree_table shadow;
      shadow = new();
      shadow.entries[tree] = table_state.entries[tree];
      foreach (completed[i]) begin
        if (completed[i].tree == tree) begin
          shadow.mark_update(tree, completed[i].epoch, completed[i].seq);
        end
      end
      return shadow.entries[tree];
    endfunction

    function bit tree_has_pending(bit [7:0] tree);
      foreach (completed[i]) begin
        if (completed[i].tree == tree) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int head_decision(bit [7:0] tree, bit [7:0] epoch, bit [15:0] seq, bit [3:0] child);
      int kind;
      int hopeful;
      tree_table shadow;
      kind = table_state.head_check(tree, epoch, seq, child);
      if (kind == KIND_NACK_BUSY && tree_has_pending(tree)) begin
        shadow = new();
        shadow.entries[tree] = optimistic_entry(tree);
        hopeful = shadow.head_check(tree, epoch, seq, child);
        if (hopeful != KIND_NACK_BUSY) begin
          ambiguous++;
          error($sformatf("bench: tree %0d seq %0d sent at the edge of a moving window", tree, seq));
        end
      end
      return kind;
    endfunction

    function void complete(int index, bit [7:0] parent, bit [1:0] op, bit [1:0] dtype,
                           longint cycle);
      result_item item;
      item = new();
      item.tree = slot_tree[index];
      item.epoch = slot_epoch[index];
      item.seq = slot_seq[index];
      item.parent = parent;
      item.op = op;
      item.dtype = dtype;
      item.data = slot_accumulator[index];
      item.accepted = cycle;
      if (results.exists(result_key(item.tree, item.epoch, item.seq))) begin
        error($sformatf("bench: second result expected for tree %0d epoch %0d seq %0d",
                        item.tree, item.epoch, item.seq));
      end
      results[result_key(item.tree, item.epoch, item.seq)] = item;
      completed.push_back(item);
      slot_state[index] = SLOT_DONE;
      slot_release_at[index] = -1;
    endfunction

    function int slot_decision(bit [7:0] tree, bit [7:0] epoch, bit [15:0] seq, bit [3:0] child,
                               bit [255:0] data, longint cycle);
      int index;
      tree_entry_t entry;
      bit same_key;
      index = slot_index(tree, seq);
      entry = table_state.entries[tree];
      settle(index, cycle);
      same_key = slot_tree[index] == tree && slot_seq[index] == seq;
      slot_last_touch[index] = cycle;
      case (slot_state[index])
        SLOT_FREE: begin
          slot_state[index] = SLOT_ACTIVE;
          slot_tree[index] = tree;
          slot_seq[index] = seq;
          slot_epoch[index] = epoch;
          slot_arrival[index] = 16'd1 << child;
          slot_accumulator[index] = vector_first(int'(entry.dtype), data);
          slot_last_ack[index] = cycle;
          slot_overdue_reported[index] = 1'b0;
          if (slot_arrival[index] == entry.child_set) begin
            complete(index, entry.parent, entry.op, entry.dtype, cycle);
          end
          return KIND_ACK;
        end
        SLOT_ACTIVE: begin
          if (!same_key || slot_epoch[index] != epoch) begin
            return KIND_NACK_BUSY;
          end
          if (slot_arrival[index][child]) begin
            return KIND_DUP;
          end
          slot_arrival[index][child] = 1'b1;
          slot_accumulator[index] = vector_combine(int'(entry.op), int'(entry.dtype),
                                                   slot_accumulator[index], data);
          slot_last_ack[index] = cycle;
          if (slot_arrival[index] == entry.child_set) begin
            complete(index, entry.parent, entry.op, entry.dtype, cycle);
          end
          return KIND_ACK;
        end
        default: begin
          if (same_key) begin
            return KIND_LATE;
          end
          ambiguous++;
          error($sformatf("bench: tree %0d seq %0d sent to slot %0d while its release is in flight",
                          tree, seq, index));
          return KIND_NACK_BUSY;
        end
      endcase
    endfunction

    // a beat accepted at an ingress port; returns the kind the engine must answer
    function int contribute(bit port, bit [63:0] user, bit [255:0] data, longint cycle);
      bit [7:0] tree;
      bit [7:0] epoch;
      bit [15:0] seq;
      bit [3:0] child;
      int kind;
      record_item item;
      tree = user[7:0];
      epoch = user[15:8];
      seq = user[31:16];
      child = user[35:32];
      kind = head_decision(tree, epoch, seq, child);
      if (kind == KIND_DISPATCH) begin
        kind = slot_decision(tree, epoch, seq, child, data, cycle);
      end
      item = new();
      item.kind = kind;
      item.accepted = cycle;
      records[record_key(port, tree, seq, child)].push_back(item);
      record_count++;
      return kind;
    endfunction

    // a record taken on the response port at edge cycle; returns its latency, or -1
    function longint record_seen(bit [31:0] record, longint cycle);
      int kind;
      bit port;
      bit [7:0] tree;
      bit [3:0] child;
      bit [15:0] seq;
      bit [28:0] key;
      longint latency;
      kind = int'(record[2:0]);
      port = record[3];
      tree = record[11:4];
      child = record[15:12];
      seq = record[31:16];
      if (kind == KIND_EMPTY) begin
        return -1;
      end
      kind_count[kind]++;
      if (kind == KIND_ABORT) begin
        abort_seen(record, cycle);
        return -1;
      end
      key = record_key(port, tree, seq, child);
      if (records.exists(key)) begin
        foreach (records[key][i]) begin
          if (records[key][i].kind == kind) begin
            latency = cycle - records[key][i].accepted;
            records[key].delete(i);
            if (records[key].size() == 0) begin
              records.delete(key);
            end
            record_count--;
            if (latency > worst_record_latency) begin
              worst_record_latency = latency;
            end
            return latency;
          end
        end
        error($sformatf("record %s port %0d tree %0d seq %0d child %0d, expected %s",
                        kind_name(kind), port, tree, seq, child, kind_name(records[key][0].kind)));
        return -1;
      end
      error($sformatf("record %s port %0d tree %0d seq %0d child %0d matches no contribution",
                      kind_name(kind), port, tree, seq, child));
      return -1;
    endfunction

    function void abort_seen(bit [31:0] record, longint cycle);
      bit [7:0] tree;
      bit [15:0] seq;
      int index;
      longint idle;
      tree = record[11:4];
      seq = record[31:16];
      index = slot_index(tree, seq);
      if (record[3] != 1'b0 || record[15:12] != 4'd0) begin
        error($sformatf("ABORT record %08h with port or child set", record));
      end
      if (slot_state[index] != SLOT_ACTIVE || slot_tree[index] != tree || slot_seq[index] != seq) begin
        error($sformatf("ABORT for tree %0d seq %0d, which holds no active slot", tree, seq));
        return;
      end
      idle = cycle - slot_last_ack[index];
      if (!scanner_enable || timeout == 0) begin
        error($sformatf("ABORT for tree %0d seq %0d with the scanner off", tree, seq));
      end else if (idle < longint'(timeout) * AGE_UNIT) begin
        error($sformatf("ABORT for tree %0d seq %0d after %0d idle cycles, timeout %0d cycles",
                        tree, seq, idle, timeout * AGE_UNIT));
      end
      slot_state[index] = SLOT_FREE;
      slot_release_at[index] = -1;
    endfunction

    // active slots that the scanner should have aborted by now: 16 (T + 1) + 160 cycles after
    // the last ACK when the block is idle, plus a slack that the bench sets under load
    function void check_overdue(longint cycle);
      if (!scanner_enable || timeout == 0) begin
        return;
      end
      for (int index = 0; index < 1024; index++) begin
        longint since;
        since = slot_last_ack[index] > settings_edge ? slot_last_ack[index] : settings_edge;
        if (slot_state[index] == SLOT_ACTIVE && !slot_overdue_reported[index]
            && cycle - since > longint'(timeout + 1) * AGE_UNIT + abort_limit + abort_slack) begin
          slot_overdue_reported[index] = 1'b1;
          error($sformatf("no ABORT for tree %0d seq %0d, %0d cycles after its last ACK, timeout %0d cycles",
                          slot_tree[index], slot_seq[index], cycle - slot_last_ack[index],
                          timeout * AGE_UNIT));
        end
      end
    endfunction

    // a result taken on the egress stream at edge cycle; returns its latency, or -1
    function longint result_seen(bit [63:0] user, bit [255:0] data, longint cycle);
      bit [31:0] key;
      result_item item;
      int index;
      longint latency;
      key = result_key(user[7:0], user[15:8], user[31:16]);
      if (!results.exists(key)) begin
        error($sformatf("result tree %0d epoch %0d seq %0d was not expected", user[7:0],
                        user[15:8], user[31:16]));
        return -1;
      end
      item = results[key];
      results.delete(key);
      result_count++;
      if (user != item.user()) begin
        error($sformatf("result tree %0d seq %0d: tuser %016h, expected %016h", item.tree,
                        item.seq, user, item.user()));
      end
      if (data != item.data) begin
        error($sformatf("result tree %0d seq %0d op %0d type %0d: data %064h, expected %064h",
                        item.tree, item.seq, item.op, item.dtype, data, item.data));
      end
      foreach (completed[i]) begin
        if (completed[i] == item) begin
          completed.delete(i);
          break;
        end
      end
      table_state.mark_update(item.tree, item.epoch, item.seq);
      index = slot_index(item.tree, item.seq);
      if (slot_state[index] == SLOT_DONE && slot_tree[index] == item.tree
          && slot_seq[index] == item.seq) begin
        slot_release_at[index] = cycle + release_margin;
      end
      latency = cycle - item.accepted;
      if (latency > worst_result_latency) begin
        worst_result_latency = latency;
      end
      return latency;
    endfunction

    // a table commit that completed on the control port
    function bit commit(bit [7:0] tree, bit [63:0] word);
      tree_entry_t update;
      update = tree_entry_t'(word);
      if (tree_has_pending(tree) && update.epoch == table_state.entries[tree].epoch) begin
        ambiguous++;
        error($sformatf("bench: tree %0d rewritten in its own epoch with results in flight", tree));
      end
      return table_state.commit(tree, word);
    endfunction

    function int outstanding();
      return record_count + results.num();
    endfunction

    function int active_slots();
      int count;
      count = 0;
      for (int index = 0; index < 1024; index++) begin
        if (slot_state[index] == SLOT_ACTIVE) begin
          count++;
        end
      end
      return count;
    endfunction

    // what is still expected, for the final report
    function void report_missing(int limit);
      int shown;
      shown = 0;
      foreach (records[key]) begin
        foreach (records[key][i]) begin
          if (shown < limit) begin
            error($sformatf("missing record %s port %0d tree %0d seq %0d child %0d accepted at %0d",
                            kind_name(records[key][i].kind), key[28], key[27:20], key[19:4],
                            key[3:0], records[key][i].accepted));
          end
          shown++;
        end
      end
      foreach (results[key]) begin
        if (shown < limit) begin
          error($sformatf("missing result tree %0d epoch %0d seq %0d", results[key].tree,
                          results[key].epoch, results[key].seq));
        end
        shown++;
      end
    endfunction
  endclass

endpackage
