module inr_dispatch
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stage 1 of both ports
  input  logic [1:0] beat_valid,
  input  logic [255:0] beat_data [2],
  input  logic [7:0] beat_tree [2],
  input  logic [7:0] beat_epoch [2],
  input  logic [15:0] beat_seq [2],
  input  logic [3:0] beat_child [2],
  input  logic [9:0] beat_index [2],
  input  logic [1:0] beat_older [2],
  output logic [1:0] beat_take,
  input  logic [1:0] skid_valid,
  input  logic [2:0] skid_slice [2],

  // stage 2 state for the ordering counters
  output logic [1:0] stage2_valid,
  output logic [1:0] leave,

  // tree-table lookups
  output logic [1:0] lookup_valid,
  output logic [7:0] lookup_tree [2],
  input  logic [1:0] lookup_ok,
  input  logic [63:0] entry [2],

  // response entries
  input  logic [SLICES-1:0] credit_one,
  input  logic [SLICES-1:0] credit_two,
  input  logic [1:0] head_room,
  output logic [SLICES-1:0] dispatch0,
  output logic [SLICES-1:0] dispatch1,
  output logic [1:0] head_valid,
  output logic [31:0] head_record [2],

  input  logic [SLICES-1:0] idle_request,

  // slot releases, dated at the mark write
  input  logic release_push,
  input  logic [2:0] release_slice,
  input  logic [6:0] release_slot,
  output logic [3:0] release_space,

  output logic [BCAST_BITS-1:0] bus0,
  output logic [BCAST_BITS-1:0] bus1
);

  localparam int RELEASE_DEPTH = 12;
  localparam int RELEASE_PATIENCE = 7;
  localparam int RELEASE_CROWD = 3;
  localparam int WITHHOLD_AFTER = 12;

  // stage 2 registers
  typedef struct packed {
    logic [1:0] older;
    logic [9:0] index;
    logic [3:0] child;
    logic [15:0] seq;
    logic [7:0] epoch;
    logic [7:0] tree;
  } header_t;

  header_t header [2];
  logic [255:0] data [2];
  logic [1:0] valid;
  logic [1:0] go;
  logic [1:0] take;

  assign take = ~valid | go;
  assign beat_take = take;
  assign stage2_valid = valid;
  assign leave = go;

  function automatic logic [1:0] age(input logic [1:0] older, input logic other_leave);
    logic [1:0] aged;
    aged = (other_leave && (older != 2'd0)) ? older - 2'd1 : older;
    return aged;
  endfunction

  // sequence - 1, and its bits 15:3 less one, for the window test
  logic [15:0] prior [2];
  logic [12:0] prior_upper [2];

  for (genvar p = 0; p < 2; p++) begin : g_stage2
    logic valid_q;
    header_t header_q;
    logic [255:0] data_q;
    logic [15:0] prior_q;
    logic [12:0] prior_upper_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (take[p]) begin
        valid_q <= beat_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (take[p]) begin
        header_q.older <= age(beat_older[p], go[1-p]);
        header_q.index <= beat_index[p];
        header_q.child <= beat_child[p];
        header_q.seq <= beat_seq[p];
        header_q.epoch <= beat_epoch[p];
        header_q.tree <= beat_tree[p];
        data_q <= beat_data[p];
        prior_q <= beat_seq[p] - 16'd1;
        prior_upper_q <= beat_seq[p][15:3] - 13'd1 - 13'(beat_seq[p][2:0] == 3'd0);
      end else begin
        header_q.older <= age(header_q.older, go[1-p]);
      end
    end

    assign valid[p] = valid_q;
    assign header[p] = header_q;
    assign data[p] = data_q;
    assign prior[p] = prior_q;
    assign prior_upper[p] = prior_upper_q;

    // a held beat reads its entry again, so it sees every write
    assign lookup_valid[p] = take[p] ? beat_valid[p] : valid_q;
    assign lookup_tree[p] = take[p] ? beat_tree[p] : header_q.tree;
  end

  // release queue
  logic [9:0] release_entries [RELEASE_DEPTH];
  logic [3:0] release_read;
  logic [3:0] release_write;
  logic [3:0] release_count;
  logic release_valid;
  logic [2:0] release_head_slice;
  logic [6:0] release_head_slot;
  logic release_go;

  function automatic logic [3:0] release_advance(input logic [3:0] pointer);
    logic [3:0] next;
    next = (pointer == 4'(RELEASE_DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_read <= '0;
      release_write <= '0;
      release_count <= '0;
    end else begin
      if (release_push) begin
        release_write <= release_advance(release_write);
      end
      if (release_go) begin
        release_read <= release_advance(release_read);
      end
      release_count <= release_count + 4'(release_push) - 4'(release_go);
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_entries[release_write] <= {release_slice, release_slot};
    end
  end

  // the head entry is kept in a register, so that the release decision
  // does not wait for the queue's read mux
  logic [3:0] release_after;
  logic [9:0] release_head;
  logic [9:0] release_stay;
  logic [9:0] release_next;

  assign release_after = release_advance(release_read);
  assign release_stay = (release_push && (release_write == release_read)) ? {release_slice, release_slot} : release_head;
  assign release_next = (release_push && (release_write == release_after)) ? {release_slice, release_slot} : release_entries[release_after];

  always_ff @(posedge clk) begin
    if (release_go) begin
      release_head <= release_next;
    end else begin
      release_head <= release_stay;
    end
  end

  // a release takes the room that the contributions of its cycle leave, and claims room ahead
  // of them once it has waited RELEASE_PATIENCE cycles or RELEASE_CROWD releases wait, well
  // before the release queue stops the result bus
  logic [2:0] release_wait;
  logic release_urgent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_wait <= '0;
    end else if (release_go || !release_valid) begin
      release_wait <= '0;
    end else if (!release_urgent) begin
      release_wait <= release_wait + 3'd1;
    end
  end

  assign release_urgent = (release_wait == 3'(RELEASE_PATIENCE)) || (release_count >= 4'(RELEASE_CROWD));
  assign release_valid = (release_count != 4'd0);
  assign {release_head_slice, release_head_slot} = release_head;
  assign release_space = 4'(RELEASE_DEPTH) - release_count;

  release_kept : assert property (@(posedge clk) disable iff (!rst_n) !(release_push && (release_count == 4'(RELEASE_DEPTH))))
    else $error("release queue overflow");

  // queue shadows, one per slice, in launch time
  logic [2:0] shadow_count [SLICES];

  // room counts the queue after the pop of the cycle; the slice writes the
  // entry that it pops in the same cycle
  function automatic logic room(input logic [2:0] count, input logic [1:0] claims);
    logic fits;
    fits = ({1'b0, count} + {2'b00, claims}) < 4'(QUEUE_DEPTH);
    return fits;
  endfunction

  // head checks
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic rsp_kind_e check(input tree_entry_t table_entry, input logic [7:0] epoch, input logic [15:0] seq, input logic [3:0] child);
    rsp_kind_e kind;
    logic [15:0] distance;
    logic [2:0] bit_index;
    distance = seq - table_entry.mark;
    bit_index = 3'(distance - 16'd1);
    if (!table_entry.valid || (table_entry.op == 2'd3) || (table_entry.dtype == 2'd3) || !table_entry.child_set[child]) begin
      kind = RSP_NACK_TREE;
    end else if (epoch != table_entry.epoch) begin
      kind = RSP_NACK_EPOCH;
    end else if ((distance == 16'd0) || distance[15]) begin
      kind = RSP_LATE;
    end else if (distance > 16'(WINDOW)) begin
      kind = RSP_NACK_BUSY;
    end else if (table_entry.window[bit_index]) begin
      kind = RSP_LATE;
    end else begin
      kind = RSP_EMPTY;
    end
    return kind;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // the same test reduced to a pass, with the distance to the mark found
  // by comparisons, since it follows the sram read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic passes(input tree_entry_t table_entry, input logic [7:0] epoch, input logic [15:0] seq_prior, input logic [12:0] upper_prior, input logic [3:0] child);
    logic tree_ok;
    logic near_mark;
    logic [2:0] bit_index;
    tree_ok = table_entry.valid && (table_entry.op != 2'd3) && (table_entry.dtype != 2'd3) && table_entry.child_set[child];
    near_mark = (seq_prior[2:0] >= table_entry.mark[2:0]) ? (seq_prior[15:3] == table_entry.mark[15:3]) : (upper_prior == table_entry.mark[15:3]);
    bit_index = seq_prior[2:0] - table_entry.mark[2:0];
    return tree_ok && (epoch == table_entry.epoch) && near_mark && !table_entry.window[bit_index];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ordering: which beats of the other port are older than this one
  logic [1:0] older_stage2;
  logic [1:0] blocked_behind;
  logic [2:0] slice_of [2];

  assign slice_of[0] = header[0].index[2:0];
  assign slice_of[1] = header[1].index[2:0];

  for (genvar p = 0; p < 2; p++) begin : g_order
    localparam int OTHER = 1 - p;
    logic [1:0] before_main;
    logic [1:0] before_skid;
    logic older_main;
    logic older_skid;

    assign before_main = 2'(valid[OTHER]);
    assign before_skid = 2'(valid[OTHER]) + 2'(beat_valid[OTHER]);
    assign older_stage2[p] = valid[OTHER] && (header[p].older != 2'd0);
    assign older_main = beat_valid[OTHER] && (header[p].older > before_main);
    assign older_skid = skid_valid[OTHER] && (header[p].older > before_skid);
    assign blocked_behind[p] = (older_main && (beat_index[OTHER][2:0] == slice_of[p]))
                            || (older_skid && (skid_slice[OTHER] == slice_of[p]));
  end

  // idle requests: the slice gets a gap in every second cycle of its request, and its dispatch
  // is withheld only once the request has lasted WITHHOLD_AFTER cycles. A request for one held
  // result ends with the first gap's re-read, a round trip of at most 9 cycles. A slice that was
  // withheld in the last 64 cycles is under sustained load, and its next request withholds at
  // once, as a long wait for gaps would leave its held results longer in the accumulator.
  logic [3:0] request_age [SLICES];
  logic [SLICES-1:0] gap_pending;
  logic [SLICES-1:0] gap_wanted;
  logic [SLICES-1:0] gap_pick;
  logic [SLICES-1:0] withheld;
  logic gap_go;
  logic [2:0] gap_slice;

  for (genvar s = 0; s < SLICES; s++) begin : g_request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_age[s] <= '0;
      end else if (!idle_request[s]) begin
        request_age[s] <= '0;
      end else if (request_age[s] != 4'(WITHHOLD_AFTER)) begin
        request_age[s] <= request_age[s] + 4'd1;
      end
    end

    logic [5:0] recent;

    // cycles since the slice was last withheld
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recent <= '0;
      end else if (request_age[s] == 4'(WITHHOLD_AFTER)) begin
        recent <= '1;
      end else if (recent != '0) begin
        recent <= recent - 6'd1;
      end
    end

    assign gap_wanted[s] = gap_pending[s] || (idle_request[s] && !request_age[s][0] && !withheld[s]);
    assign withheld[s] = (request_age[s] == 4'(WITHHOLD_AFTER)) || (idle_request[s] && (recent != '0));
  end

  assign gap_pick = gap_wanted & (~gap_wanted + SLICES'(1));
  assign gap_go = (gap_wanted != '0);

  always_comb begin
    gap_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (gap_pick[s]) begin
        gap_slice = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_pending <= '0;
    end else begin
      gap_pending <= gap_wanted & ~gap_pick;
    end
  end

  // dispatch decision: an urgent release takes room first, then the older beat, then a
  // release that has not waited long
  logic [SLICES-1:0] room_one;
  logic [SLICES-1:0] room_two;
  logic [SLICES-1:0] room_three;
  logic [1:0] ready;
  logic first;
  logic second;
  logic same_slice;
  logic [1:0] release_claim;

  for (genvar s = 0; s < SLICES; s++) begin : g_room
    assign room_one[s] = room(shadow_count[s], 2'd0);
    assign room_two[s] = room(shadow_count[s], 2'd1);
    assign room_three[s] = room(shadow_count[s], 2'd2);
  end

  logic release_first;
  logic release_late;
  logic [1:0] beats_to_release;

  assign release_first = release_valid && release_urgent && room_one[release_head_slice];

  for (genvar p = 0; p < 2; p++) begin : g_ready
    assign ready[p] = valid[p] && lookup_ok[p] && head_room[p] && !withheld[slice_of[p]] && !blocked_behind[p];
    assign release_claim[p] = release_first && (release_head_slice == slice_of[p]);
  end

  assign beats_to_release = 2'(go[0] && (slice_of[0] == release_head_slice))
                          + 2'(go[1] && (slice_of[1] == release_head_slice));
  assign release_late = release_valid && !release_urgent
                      && ((beats_to_release == 2'd0) ? room_one[release_head_slice]
                          : (beats_to_release == 2'd1) ? room_two[release_head_slice]
                          : room_three[release_head_slice]);
  assign release_go = release_first || release_late;

  assign first = older_stage2[0];
  assign second = !first;
  assign same_slice = (slice_of[0] == slice_of[1]);

  always_comb begin
    logic first_go;
    logic shared;
    logic [1:0] claims;

    claims = 2'(release_claim[first]);
    first_go = ready[first]
            && (claims == 2'd0 ? room_one[slice_of[first]] : room_two[slice_of[first]])
            && credit_one[slice_of[first]];

    // an older beat of port 1 to the same slice must launch first
    shared = first_go && same_slice;
    claims = 2'(release_claim[second]) + 2'(shared);
    go = '0;
    go[first] = first_go;
    go[second] = ready[second]
              && ((claims == 2'd0) ? room_one[slice_of[second]] : (claims == 2'd1) ? room_two[slice_of[second]] : room_three[slice_of[second]])
              && (shared ? credit_two[slice_of[second]] : credit_one[slice_of[second]])
              && !(older_stage2[second] && same_slice && !(first_go && !first));
  end

  // launch
  rsp_kind_e kind [2];
  logic [1:0] pass;
  logic [SLICES-1:0] dispatch_of [2];
  // reserved bits of the entry stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  tree_entry_t table_entry [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 2; p++) begin : g_launch
    rsp_record_t answer;

    assign table_entry[p] = tree_entry_t'(entry[p]);
    assign kind[p] = check(table_entry[p], header[p].epoch, header[p].seq, header[p].child);
    assign pass[p] = passes(table_entry[p], header[p].epoch, prior[p], prior_upper[p], header[p].child);
    assign dispatch_of[p] = (go[p] && pass[p]) ? (SLICES'(1) << slice_of[p]) : '0;

    pass_agrees : assert property (@(posedge clk) disable iff (!rst_n) !valid[p] || (pass[p] == (kind[p] == RSP_EMPTY)))
      else $error("head check and pass disagree");

    // the answer is written into its fifo one cycle after the launch. The entry and the beat's
    // fields are registered and the kind is found behind them, so the table read ends at these
    // registers and the head check's compares have the next cycle.
    logic answer_valid_q;
    tree_entry_t answer_entry_q;
    logic [15:0] answer_seq_q;
    logic [3:0] answer_child_q;
    logic [7:0] answer_tree_q;
    logic [7:0] answer_epoch_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer_valid_q <= 1'b0;
      end else begin
        answer_valid_q <= go[p] && !pass[p];
      end
    end

    always_ff @(posedge clk) begin
      if (valid[p]) begin
        answer_entry_q <= table_entry[p];
        answer_seq_q <= header[p].seq;
        answer_child_q <= header[p].child;
        answer_tree_q <= header[p].tree;
        answer_epoch_q <= header[p].epoch;
      end
    end

    always_comb begin
      answer.seq = answer_seq_q;
      answer.child = answer_child_q;
      answer.tree = answer_tree_q;
      answer.port = 1'(p);
      answer.kind = check(answer_entry_q, answer_epoch_q, answer_seq_q, answer_child_q);
    end

    assign head_valid[p] = answer_valid_q;
    assign head_record[p] = answer;
  end

  bcast_bus_t launch [2];

  typedef struct packed {
    logic [6:0] slot;
    logic [7:0] tree;
    logic [7:0] epoch;
    logic [15:0] seq;
    logic [3:0] child;
    logic [15:0] child_set;
    logic [7:0] parent;
    logic [1:0] op;
    logic [1:0] dtype;
    logic [255:0] data;
  } payload_t;

  for (genvar p = 0; p < 2; p++) begin : g_bus
    logic [SLICES-1:0] valid_q;
    payload_t payload;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= dispatch_of[p];
      end
    end

    // the payload follows stage 2 whenever it holds a beat, and only the
    // valids wait for the decision, to keep it off a thousand enables
    always_ff @(posedge clk) begin
      if (valid[p]) begin
        payload.slot <= header[p].index[9:3];
        payload.tree <= header[p].tree;
        payload.epoch <= header[p].epoch;
        payload.seq <= header[p].seq;
        payload.child <= header[p].child;
        payload.child_set <= table_entry[p].child_set;
        payload.parent <= table_entry[p].parent;
        payload.op <= table_entry[p].op;
        payload.dtype <= table_entry[p].dtype;
        payload.data <= data[p];
      end
    end

    always_comb begin
      launch[p].slot = payload.slot;
      launch[p].tree = payload.tree;
      launch[p].epoch = payload.epoch;
      launch[p].seq = payload.seq;
      launch[p].child = payload.child;
      launch[p].child_set = payload.child_set;
      launch[p].parent = payload.parent;
      launch[p].op = payload.op;
      launch[p].dtype = payload.dtype;
      launch[p].data = payload.data;
      launch[p].valid = valid_q;
      launch[p].release_valid = 1'b0;
      launch[p].release_slice = '0;
      launch[p].release_slot = '0;
    end
  end

  // releases ride on bus 0, behind the contributions of the same cycle
  logic release_launch;
  logic [2:0] release_launch_slice;
  logic [6:0] release_launch_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_launch <= 1'b0;
    end else begin
      release_launch <= release_go;
    end
  end

  always_ff @(posedge clk) begin
    if (release_go) begin
      release_launch_slice <= release_head_slice;
      release_launch_slot <= release_head_slot;
    end
  end

  always_comb begin
    bcast_bus_t outgoing;
    outgoing = launch[0];
    outgoing.release_valid = release_launch;
    outgoing.release_slice = release_launch_slice;
    outgoing.release_slot = release_launch_slot;
    bus0 = outgoing;
  end

  // bus 1 carries no release, so its release fields name the slice that gets a gap
  logic gap_launch;
  logic [2:0] gap_launch_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_launch <= 1'b0;
      gap_launch_slice <= '0;
    end else begin
      gap_launch <= gap_go;
      gap_launch_slice <= gap_slice;
    end
  end

  always_comb begin
    bcast_bus_t outgoing;
    outgoing = launch[1];
    outgoing.release_valid = gap_launch;
    outgoing.release_slice = gap_launch_slice;
    bus1 = outgoing;
  end

  // entries are booked from the launch register, one cycle late
  assign dispatch0 = launch[0].valid;
  assign dispatch1 = launch[1].valid;

  // shadow update, bus 0 then bus 1 then the release, one pop a cycle.
  // The writes come from the launch register, a cycle after the launch, so
  // the entries launched in the last cycle are counted and popped as queued.
  // The head check then ends at the launch register.
  for (genvar s = 0; s < SLICES; s++) begin : g_shadow
    logic [2:0] count_q;
    logic [6:0] slot_q [QUEUE_DEPTH];
    logic last_valid_q;
    logic [6:0] last_slot_q;
    logic write0;
    logic write1;
    logic write2;
    logic [2:0] count_now;
    logic [2:0] position1;
    logic [2:0] position2;
    logic [6:0] listed [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] candidate;
    logic [QUEUE_DEPTH-1:0] oldest;
    logic pop;
    logic [6:0] popped_slot;

    assign write0 = launch[0].valid[s];
    assign write1 = launch[1].valid[s];
    assign write2 = release_launch && (release_launch_slice == 3'(s));
    assign count_now = count_q + 3'(write0) + 3'(write1) + 3'(write2);

    // queued slots, then this cycle's writes behind them
    assign position1 = count_q + 3'(write0);
    assign position2 = count_q + 3'(write0) + 3'(write1);

    // the pop takes the oldest entry whose slot differs from the last one popped.
    // Each source is compared before the selection, to keep the compare off its mux.
    logic bus0_differs;
    logic bus1_differs;
    logic release_differs;

    assign bus0_differs = !last_valid_q || (launch[0].slot != last_slot_q);
    assign bus1_differs = !last_valid_q || (launch[1].slot != last_slot_q);
    assign release_differs = !last_valid_q || (release_launch_slot != last_slot_q);

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_listed
      logic queued_differs;

      assign queued_differs = !last_valid_q || (slot_q[i] != last_slot_q);

      always_comb begin
        if (3'(i) < count_q) begin
          listed[i] = slot_q[i];
          candidate[i] = queued_differs;
        end else if (write0 && (count_q == 3'(i))) begin
          listed[i] = launch[0].slot;
          candidate[i] = bus0_differs;
        end else if (write1 && (position1 == 3'(i))) begin
          listed[i] = launch[1].slot;
          candidate[i] = bus1_differs;
        end else begin
          listed[i] = release_launch_slot;
          candidate[i] = write2 && (position2 == 3'(i)) && release_differs;
        end
      end
    end

    // a gap for the slice leaves this cycle without a pop
    logic gapped;
    logic [QUEUE_DEPTH-1:0] first_candidate;

    assign gapped = gap_launch && (gap_launch_slice == 3'(s));
    assign first_candidate = candidate & (~candidate + QUEUE_DEPTH'(1));
    assign oldest = gapped ? '0 : first_candidate;
    assign pop = (candidate != '0) && !gapped;

    always_comb begin
      popped_slot = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (oldest[i]) begin
          popped_slot = listed[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
        last_valid_q <= 1'b0;
      end else begin
        count_q <= count_now - 3'(pop);
        last_valid_q <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        last_slot_q <= popped_slot;
      end
    end

    // the popped entry leaves, and the younger ones move down
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_move
      localparam int YOUNGER = (i + 1) % QUEUE_DEPTH;
      logic shift;

      assign shift = (oldest[i:0] != '0) && (i < QUEUE_DEPTH - 1);

      always_ff @(posedge clk) begin
        if (shift) begin
          slot_q[i] <= listed[YOUNGER];
        end else begin
          slot_q[i] <= listed[i];
        end
      end
    end

    assign shadow_count[s] = count_now - 3'(pop);

    shadow_bound : assert property (@(posedge clk) disable iff (!rst_n)
        ({1'b0, count_q} + 4'(write0) + 4'(write1) + 4'(write2)) <= 4'(QUEUE_DEPTH))
      else $error("dispatch overfilled a slice queue");

    shadow_pop_once : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(oldest))
      else $error("queue shadow popped two entries");

    shadow_slot_changes : assert property (@(posedge clk) disable iff (!rst_n) (pop && last_valid_q) |-> (popped_slot != last_slot_q))
      else $error("queue shadow popped one slot in two consecutive cycles");

    // an entry passes over only entries of the slot popped last
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_order_check
      shadow_passed_over : assert property (@(posedge clk) disable iff (!rst_n)
          (!gapped && (3'(i) < count_now) && (oldest[i:0] == '0)) |-> (last_valid_q && (listed[i] == last_slot_q)))
        else $error("queue shadow held an entry of another slot");
    end
  end

endmodule
