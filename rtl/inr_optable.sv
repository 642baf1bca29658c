module inr_optable
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [15:0] ctl_timeout,
  input  logic ctl_scan_enable,
  input  logic ctl_abort_grant,

  input  logic pop,
  input  logic [5:0] pop_copy,
  input  logic head_release,
  input  logic head_port,
  input  logic [6:0] head_slot,
  input  logic [7:0] head_tree,
  input  logic [7:0] head_epoch,
  input  logic [15:0] head_seq,
  input  logic [3:0] head_child,
  input  logic [15:0] head_child_set,
  input  logic [7:0] head_parent,
  input  logic [1:0] head_op,
  input  logic [1:0] head_dtype,
  input  logic [1:0] result_count,

  output logic [3:0] acc_read_enable,
  output logic [6:0] acc_read_address [4],
  output logic lookup_load,
  output logic [LANES-1:0] lookup_reread,
  output logic [LANES-1:0] acc_from_write,
  output logic [LANES-1:0] acc_from_after,

  output logic lane_valid,
  output logic [LANES-1:0] lane_first,
  output logic [1:0] lane_op [LANES],
  output logic [1:0] lane_dtype [LANES],
  output logic [LANES-1:0] lane_acc_from_write,

  output logic [3:0] acc_write,
  output logic [6:0] acc_write_address [4],

  output logic record_valid,
  output rsp_record_t record,

  output logic result_write,
  output logic [6:0] result_slot,
  output logic [7:0] result_tree,
  output logic [7:0] result_epoch,
  output logic [15:0] result_seq,
  output logic [7:0] result_parent,
  output logic [1:0] result_op,
  output logic [1:0] result_dtype,

  output logic sts_idle_request,
  output logic sts_busy
);

  typedef enum logic [2:0] {
    ITEM_NONE = 3'd0,
    ITEM_CONTRIBUTION = 3'd1,
    ITEM_RELEASE = 3'd2,
    ITEM_REREAD = 3'd3,
    ITEM_SCAN = 3'd4
  } item_e;

  function automatic logic [6:0] lowest_slot(input logic [SLOTS-1:0] flags);
    logic [6:0] index;
    index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (flags[i]) begin
        index = 7'(i);
      end
    end
    return index;
  endfunction

  // the first flag at or after start, else the lowest
  function automatic logic [6:0] next_slot(input logic [SLOTS-1:0] flags, input logic [6:0] start);
    logic [SLOTS-1:0] ahead;
    ahead = flags & ({SLOTS{1'b1}} << start);
    return (ahead != '0) ? lowest_slot(ahead) : lowest_slot(flags);
  endfunction

  // control inputs
  logic [15:0] timeout;
  logic scanner_enable;
  logic grant_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= '0;
      scanner_enable <= 1'b0;
      grant_pulse <= 1'b0;
    end else begin
      timeout <= ctl_timeout;
      scanner_enable <= ctl_scan_enable;
      grant_pulse <= ctl_abort_grant;
    end
  end

  // age clock, one tick every 16 cycles. Ages are 17 bits, so that a timeout of up to
  // 2^16 - 1 ticks leaves a due slot due for 2^16 ticks, longer than any scanner pass.
  logic [3:0] prescale;
  logic [16:0] now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      now <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      if (prescale == 4'hf) begin
        now <= now + 17'd1;
      end
    end
  end

  // slot state, and the top bit of each age beside the table word's 16
  logic [SLOTS-1:0] slot_active;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_held;
  logic [SLOTS-1:0] slot_age_top;

  // pipeline registers
  item_e lookup_kind;
  logic [6:0] lookup_slot;
  logic lookup_port;
  logic [7:0] lookup_tree;
  logic [7:0] lookup_epoch;
  logic [15:0] lookup_seq;
  logic [3:0] lookup_child;
  logic [15:0] lookup_child_set;
  logic [7:0] lookup_parent;
  logic [1:0] lookup_op;
  logic [1:0] lookup_dtype;
  logic lookup_match_decision;
  logic lookup_word_from_after;

  logic decision_table_write;
  logic [6:0] decision_slot;
  op_entry_t decision_word;
  logic decision_complete;
  logic decision_reread;
  logic [7:0] decision_parent;

  logic align_acc_write;
  logic align_complete;
  logic align_reread;
  logic [6:0] align_slot;
  logic [7:0] align_tree;
  logic [7:0] align_epoch;
  logic [15:0] align_seq;
  logic [7:0] align_parent;
  logic [1:0] align_op;
  logic [1:0] align_dtype;

  logic write_complete;
  logic write_reread;
  logic [6:0] write_slot;
  logic [7:0] write_tree;
  logic [7:0] write_epoch;
  logic [15:0] write_seq;
  logic [7:0] write_parent;
  logic [1:0] write_op;
  logic [1:0] write_dtype;

  op_entry_t after_word;

  // abort grants and held results
  localparam int DIRECT_LIMIT = 1;
  localparam int DIRECT_BITS = $clog2(DIRECT_LIMIT + 1);

  logic [1:0] grants;
  logic held_any;
  logic held_recent;
  logic results_held;
  logic [DIRECT_BITS-1:0] direct_count;
  logic [6:0] held_first;
  logic [6:0] reread_pointer;
  logic [6:0] scan_pointer;

  // queue stage issue
  logic empty_cycle;
  logic [1:0] rereads_on_way;
  logic [2:0] results_reserved;
  logic reread_room;
  logic reread_issue;
  logic scanner_on;
  logic scan_issue;
  logic table_read_enable;

  // fifo room. A re-read also counts the completion at W, written or not, so that the
  // completions that follow it can never take the entry it will need.
  assign empty_cycle = !pop;
  assign rereads_on_way = {1'b0, lookup_kind == ITEM_REREAD}
                        + {1'b0, decision_reread}
                        + {1'b0, align_reread};
  assign results_reserved = {1'b0, result_count}
                          + {1'b0, rereads_on_way}
                          + {2'b00, write_reread || write_complete};
  assign reread_room = (results_reserved < 3'd2);
  assign reread_issue = empty_cycle && held_any && !lookup_reread[0] && reread_room;
  assign scanner_on = scanner_enable && (timeout != 16'd0);
  // a scan at R may take the last grant, so the next scan needs a second one
  assign scan_issue = empty_cycle && !reread_issue && scanner_on
                   && (grants > {1'b0, lookup_kind == ITEM_SCAN});

  // read addresses, one select per memory
  logic [6:0] other_address;
  logic [6:0] table_address;

  assign other_address = reread_issue ? held_first : scan_pointer;
  assign table_address = pop_copy[4] ? head_slot : other_address;
  assign table_read_enable = (pop_copy[4] && !head_release) || reread_issue || scan_issue;

  for (genvar m = 0; m < 4; m++) begin : g_acc_read
    assign acc_read_address[m] = pop_copy[m] ? head_slot : other_address;
    assign acc_read_enable[m] = (pop_copy[m] && !head_release) || reread_issue;
  end

  // bypass matches, per address source
  logic [6:0] pending_slot [4];
  logic [3:0] address_match;

  assign pending_slot[0] = lookup_slot;
  assign pending_slot[1] = decision_slot;
  assign pending_slot[2] = align_slot;
  assign pending_slot[3] = write_slot;

  for (genvar k = 0; k < 4; k++) begin : g_match
    logic head_match;
    logic other_match;

    assign head_match = (head_slot == pending_slot[k]);
    assign other_match = reread_issue ? (held_first == pending_slot[k]) : (scan_pointer == pending_slot[k]);
    assign address_match[k] = pop ? head_match : other_match;
  end

  // operation table memory
  op_entry_t stored;

  inr_sram_1r1w u_table (
    .clk(clk),
    .read_enable(table_read_enable),
    .read_address(table_address),
    .read_data(stored),
    .write_enable(decision_table_write),
    .write_address(decision_slot),
    .write_data(decision_word),
    .write_mask({64{1'b1}})
  );

  // lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_kind <= ITEM_NONE;
    end else if (pop) begin
      lookup_kind <= head_release ? ITEM_RELEASE : ITEM_CONTRIBUTION;
    end else if (reread_issue) begin
      lookup_kind <= ITEM_REREAD;
    end else if (scan_issue) begin
      lookup_kind <= ITEM_SCAN;
    end else begin
      lookup_kind <= ITEM_NONE;
    end
  end

  // each 32-bit part of the accumulator path has its own bypass selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_reread <= '0;
    end else begin
      lookup_reread <= {LANES{reread_issue}};
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= table_address;
    lookup_match_decision <= address_match[0];
    lookup_word_from_after <= decision_table_write && address_match[1];
    acc_from_write <= {LANES{align_acc_write && address_match[2]}};
    acc_from_after <= {LANES{acc_write[0] && address_match[3]}};
    if (pop_copy[5]) begin
      lookup_port <= head_port;
      lookup_tree <= head_tree;
      lookup_epoch <= head_epoch;
      lookup_seq <= head_seq;
      lookup_child <= head_child;
      lookup_child_set <= head_child_set;
      lookup_parent <= head_parent;
      lookup_op <= head_op;
      lookup_dtype <= head_dtype;
    end
  end

  assign lookup_load = (lookup_kind == ITEM_CONTRIBUTION) || (lookup_kind == ITEM_REREAD);

  // table word with writes the memory has not returned
  logic word_from_decision;
  op_entry_t current;

  assign word_from_decision = lookup_match_decision && decision_table_write;

  always_comb begin
    if (word_from_decision) begin
      current = decision_word;
    end else if (lookup_word_from_after) begin
      current = after_word;
    end else begin
      current = stored;
    end
  end

  // slot checks
  logic is_active;
  logic is_done;
  logic [15:0] child_bit;
  logic key_match;
  logic epoch_match;
  logic child_present;
  logic [15:0] arrival_merged;
  logic finish_add;
  logic finish_allocate;
  logic [15:0] done_fields;
  logic expired;

  assign is_active = slot_active[lookup_slot];
  assign is_done = slot_done[lookup_slot];
  assign child_bit = 16'd1 << lookup_child;
  assign key_match = (current.tree == lookup_tree) && (current.seq == lookup_seq);
  assign epoch_match = (current.epoch == lookup_epoch);
  assign child_present = |(current.arrival & child_bit);
  assign arrival_merged = current.arrival | child_bit;
  assign finish_add = ((lookup_child_set & ~arrival_merged) == 16'd0);
  assign finish_allocate = ((lookup_child_set & ~child_bit) == 16'd0);
  assign done_fields = {4'b0000, lookup_dtype, lookup_op, lookup_parent};

  // (now - age) mod 2^17 > timeout holds for the ages in the circular interval from
  // now + 1 to now - timeout - 1. Its ends are registered, so that the memory word meets two
  // comparators and no adder; in the cycle after a tick they still hold the old now, which
  // makes a slot due one cycle late and never early.
  logic [16:0] age;
  logic [16:0] due_first;
  logic [16:0] due_last;
  logic due_wraps;
  logic after_first;
  logic before_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_first <= 17'd1;
      due_last <= '1;
      due_wraps <= 1'b0;
    end else begin
      due_first <= now + 17'd1;
      due_last <= now - {1'b0, timeout} - 17'd1;
      due_wraps <= (now + 17'd1) > (now - {1'b0, timeout} - 17'd1);
    end
  end

  assign age = {slot_age_top[lookup_slot], current.age};
  assign after_first = (age >= due_first);
  assign before_last = (age <= due_last);
  assign expired = due_wraps ? (after_first || before_last) : (after_first && before_last);

  // decision
  logic state_write;
  logic next_active;
  logic next_done;
  logic abort;
  logic table_write;
  op_entry_t word_next;
  logic lane_next;
  logic first_next;
  logic complete_next;
  logic reread_next;
  logic [1:0] op_next;
  logic [1:0] dtype_next;
  logic [7:0] parent_next;

  always_comb begin
    record_valid = 1'b0;
    record.kind = RSP_EMPTY;
    record.port = lookup_port;
    record.tree = lookup_tree;
    record.child = lookup_child;
    record.seq = lookup_seq;
    state_write = 1'b0;
    next_active = 1'b0;
    next_done = 1'b0;
    abort = 1'b0;
    table_write = 1'b0;
    word_next.tree = lookup_tree;
    word_next.seq = lookup_seq;
    word_next.epoch = lookup_epoch;
    word_next.age = now[15:0];
    word_next.arrival = child_bit;
    lane_next = 1'b0;
    first_next = 1'b0;
    complete_next = 1'b0;
    reread_next = 1'b0;
    op_next = lookup_op;
    dtype_next = lookup_dtype;
    parent_next = lookup_parent;

    case (lookup_kind)
      ITEM_CONTRIBUTION: begin
        record_valid = 1'b1;
        if (!is_active && !is_done) begin
          record.kind = RSP_ACK;
          table_write = 1'b1;
          lane_next = 1'b1;
          first_next = 1'b1;
          complete_next = finish_allocate;
          state_write = 1'b1;
          next_active = !finish_allocate;
          next_done = finish_allocate;
          if (finish_allocate) begin
            word_next.arrival = done_fields;
          end
        end else if (is_active && key_match && epoch_match) begin
          if (child_present) begin
            record.kind = RSP_DUP;
          end else begin
            record.kind = RSP_ACK;
            table_write = 1'b1;
            lane_next = 1'b1;
            complete_next = finish_add;
            state_write = finish_add;
            next_done = 1'b1;
            word_next.arrival = finish_add ? done_fields : arrival_merged;
          end
        end else if (is_done && key_match) begin
          record.kind = RSP_LATE;
        end else begin
          record.kind = RSP_NACK_BUSY;
        end
      end

      ITEM_RELEASE: begin
        state_write = is_done;
      end

      ITEM_REREAD: begin
        lane_next = 1'b1;
        first_next = 1'b1;
        reread_next = 1'b1;
        op_next = current.arrival[9:8];
        dtype_next = current.arrival[11:10];
        // a re-read writes no table word, so the word carries the result key down the pipeline
        word_next.tree = current.tree;
        word_next.epoch = current.epoch;
        word_next.seq = current.seq;
        parent_next = current.arrival[7:0];
      end

      ITEM_SCAN: begin
        if (is_active && expired && (grants != 2'd0)) begin
          abort = 1'b1;
          state_write = 1'b1;
          record_valid = 1'b1;
          record.kind = RSP_ABORT;
          record.port = 1'b0;
          record.child = '0;
          record.tree = current.tree;
          record.seq = current.seq;
        end
      end

      default: begin
      end
    endcase
  end

  // slot state and held flags. While results are held, only DIRECT_LIMIT completions go to
  // the fifo between two re-reads, so that a held result waits a bounded number of results.
  logic completion_room;
  logic direct_spent;
  logic held_set;
  logic direct_write;

  assign results_held = held_any || held_recent;
  assign completion_room = ({1'b0, result_count} + {1'b0, rereads_on_way}) < 3'd2;
  assign direct_spent = results_held && (direct_count == DIRECT_BITS'(DIRECT_LIMIT));
  assign held_set = write_complete && (!completion_room || direct_spent);
  assign direct_write = write_complete && !held_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_done <= '0;
      slot_held <= '0;
    end else begin
      if (state_write) begin
        slot_active[lookup_slot] <= next_active;
        slot_done[lookup_slot] <= next_done;
      end
      if (held_set) begin
        slot_held[write_slot] <= 1'b1;
      end
      if (reread_issue) begin
        slot_held[held_first] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      slot_age_top[lookup_slot] <= now[16];
    end
  end

  // held results go round robin by slot. The candidate lags the flags by a cycle, so a
  // re-read waits one cycle after another.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_any <= 1'b0;
      held_recent <= 1'b0;
      held_first <= '0;
      reread_pointer <= '0;
    end else begin
      held_any <= |slot_held;
      held_recent <= held_set;
      held_first <= next_slot(slot_held, reread_pointer);
      if (reread_issue) begin
        reread_pointer <= held_first + 7'd1;
      end
    end
  end

  // completions written while results are held, since the last re-read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_count <= '0;
    end else if (reread_issue || !results_held) begin
      direct_count <= '0;
    end else if (direct_write) begin
      direct_count <= direct_count + DIRECT_BITS'(1);
    end
  end

  // scanner and grants
  logic [2:0] grants_next;

  assign grants_next = {1'b0, grants} + {2'b00, grant_pulse} - {2'b00, abort};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= '0;
      grants <= '0;
    end else begin
      if (scan_issue) begin
        scan_pointer <= scan_pointer + 7'd1;
      end
      grants <= grants_next[1:0];
    end
  end

  grant_limit : assert property (@(posedge clk) disable iff (!rst_n) grants_next <= 3'd2)
    else $error("more than two abort grants outstanding");

  // decision stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_table_write <= 1'b0;
      lane_valid <= 1'b0;
      decision_complete <= 1'b0;
      decision_reread <= 1'b0;
    end else begin
      decision_table_write <= table_write;
      lane_valid <= lane_next;
      decision_complete <= complete_next;
      decision_reread <= reread_next;
    end
  end

  always_ff @(posedge clk) begin
    decision_slot <= lookup_slot;
    decision_word <= word_next;
    // one copy per lane
    lane_first <= {LANES{first_next}};
    lane_op <= '{LANES{op_next}};
    lane_dtype <= '{LANES{dtype_next}};
    lane_acc_from_write <= {LANES{align_acc_write && (lookup_slot == align_slot)}};
    decision_parent <= parent_next;
  end

  // table word in the cycle after its write
  always_ff @(posedge clk) begin
    after_word <= decision_word;
  end

  // align and write stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_acc_write <= 1'b0;
      align_complete <= 1'b0;
      align_reread <= 1'b0;
      write_complete <= 1'b0;
      write_reread <= 1'b0;
      acc_write <= '0;
    end else begin
      align_acc_write <= decision_table_write;
      align_complete <= decision_complete;
      align_reread <= decision_reread;
      write_complete <= align_complete;
      write_reread <= align_reread;
      acc_write <= {4{align_acc_write}};
    end
  end

  always_ff @(posedge clk) begin
    align_slot <= decision_slot;
    align_tree <= decision_word.tree;
    align_epoch <= decision_word.epoch;
    align_seq <= decision_word.seq;
    align_parent <= decision_parent;
    align_op <= lane_op[0];
    align_dtype <= lane_dtype[0];
    write_slot <= align_slot;
    // one copy per accumulator memory
    acc_write_address <= '{4{align_slot}};
    write_tree <= align_tree;
    write_epoch <= align_epoch;
    write_seq <= align_seq;
    write_parent <= align_parent;
    write_op <= align_op;
    write_dtype <= align_dtype;
  end

  assign result_write = write_reread || direct_write;
  assign result_slot = write_slot;
  assign result_tree = write_tree;
  assign result_epoch = write_epoch;
  assign result_seq = write_seq;
  assign result_parent = write_parent;
  assign result_op = write_op;
  assign result_dtype = write_dtype;

  reread_fits : assert property (@(posedge clk) disable iff (!rst_n) !(write_reread && (result_count == 2'd2)))
    else $error("re-read result found the fifo full");

  release_held : assert property (@(posedge clk) disable iff (!rst_n)
                                  !((lookup_kind == ITEM_RELEASE) && slot_held[lookup_slot]))
    else $error("release of a slot whose result is held");

  // idle-cycle request: after a period of 1,024 cycles with fewer than eight scans, until
  // eight empty cycles have passed and eight scans have been issued; or after four cycles in
  // which a held result could have been re-read but found no empty cycle, until no result is
  // held or eight empty cycles have passed. A held-result request leaves the scanner's period
  // running, so that frequent ones cannot hold off the scanner's own request.
  logic [9:0] period;
  logic [3:0] scans;
  logic [1:0] reread_wait;
  logic [3:0] drain;
  logic request_for_scans;
  logic trigger_scans;
  logic trigger_reread;
  logic scan_request_up;

  assign trigger_scans = scanner_on && (period == 10'd1023) && !scans[3];
  assign trigger_reread = (reread_wait == 2'd3);
  assign scan_request_up = sts_idle_request && request_for_scans;

  // scanner's period and its scans
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= '0;
      scans <= '0;
    end else if (scan_request_up) begin
      period <= '0;
      if (drain[3] && (scans[3] || !scanner_on)) begin
        scans <= '0;
      end else if (scan_issue && !scans[3]) begin
        scans <= scans + 4'd1;
      end
    end else if (!scanner_on || (period == 10'd1023)) begin
      period <= '0;
      scans <= '0;
    end else begin
      period <= period + 10'd1;
      if (scan_issue && !scans[3]) begin
        scans <= scans + 4'd1;
      end
    end
  end

  // request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_wait <= '0;
      drain <= '0;
      request_for_scans <= 1'b0;
      sts_idle_request <= 1'b0;
    end else if (sts_idle_request) begin
      reread_wait <= '0;
      if (empty_cycle && !drain[3]) begin
        drain <= drain + 4'd1;
      end
      if (!request_for_scans && trigger_scans) begin
        request_for_scans <= 1'b1;
      end else if (request_for_scans ? (drain[3] && (scans[3] || !scanner_on)) : (drain[3] || !results_held)) begin
        sts_idle_request <= 1'b0;
      end
    end else begin
      drain <= '0;
      if (!held_any || reread_issue || !reread_room) begin
        reread_wait <= '0;
      end else begin
        reread_wait <= reread_wait + 2'd1;
      end
      if (trigger_scans || trigger_reread) begin
        sts_idle_request <= 1'b1;
        request_for_scans <= trigger_scans;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= |(slot_active | slot_done);
    end
  end

endmodule
