module inr_slice_queue
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic bus0_valid,
  input  bcast_bus_t bus0,
  input  logic bus1_valid,
  input  bcast_bus_t bus1,
  input  logic release_valid,
  input  logic [6:0] release_slot,
  input  logic gap,

  output logic pop,
  output logic [5:0] pop_copy,
  output logic head_release,
  output logic head_port,
  output logic [6:0] head_slot,
  output logic [7:0] head_tree,
  output logic [7:0] head_epoch,
  output logic [15:0] head_seq,
  output logic [3:0] head_child,
  output logic [15:0] head_child_set,
  output logic [7:0] head_parent,
  output logic [1:0] head_op,
  output logic [1:0] head_dtype,
  output logic [255:0] head_data
);

  typedef struct packed {
    logic release_entry;
    logic port;
    logic [7:0] tree;
    logic [7:0] epoch;
    logic [15:0] seq;
    logic [3:0] child;
    logic [15:0] child_set;
    logic [7:0] parent;
    logic [1:0] op;
    logic [1:0] dtype;
  } header_t;

  function automatic logic [QUEUE_DEPTH-1:0] lowest(input logic [QUEUE_DEPTH-1:0] mask);
    logic [QUEUE_DEPTH-1:0] bit_set;
    bit_set = mask & (~mask + QUEUE_DEPTH'(1));
    return bit_set;
  endfunction

  function automatic logic [2:0] encode(input logic [QUEUE_DEPTH-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (one_hot[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  logic [2:0] count;
  logic [QUEUE_DEPTH-1:0] free;
  logic [2:0] pick;
  logic [2:0] pop_entry;
  logic [6:0] pop_slot;

  header_t header [QUEUE_DEPTH];
  logic [255:0] data [QUEUE_DEPTH];

  // valid and release fields are decoded by the slice
  logic bus_fields_unused;

  assign bus_fields_unused = ^{bus0.valid, bus0.release_valid, bus0.release_slice, bus0.release_slot,
                               bus1.valid, bus1.release_valid, bus1.release_slice, bus1.release_slot};

  // incoming headers
  header_t header0;
  header_t header1;
  header_t header_release;

  always_comb begin
    header0.release_entry = 1'b0;
    header0.port = 1'b0;
    header0.tree = bus0.tree;
    header0.epoch = bus0.epoch;
    header0.seq = bus0.seq;
    header0.child = bus0.child;
    header0.child_set = bus0.child_set;
    header0.parent = bus0.parent;
    header0.op = bus0.op;
    header0.dtype = bus0.dtype;

    header1.release_entry = 1'b0;
    header1.port = 1'b1;
    header1.tree = bus1.tree;
    header1.epoch = bus1.epoch;
    header1.seq = bus1.seq;
    header1.child = bus1.child;
    header1.child_set = bus1.child_set;
    header1.parent = bus1.parent;
    header1.op = bus1.op;
    header1.dtype = bus1.dtype;

    header_release = '0;
    header_release.release_entry = 1'b1;
  end

  // storage allocation, bus 0 then bus 1 then the release
  // the entries come from registers, so the late bus valids only choose among them. The entry
  // popped in this cycle is read before the edge that writes it, so it is free to take a write.
  logic [QUEUE_DEPTH-1:0] available;
  logic [QUEUE_DEPTH-1:0] first_free;
  logic [QUEUE_DEPTH-1:0] second_free;
  logic [QUEUE_DEPTH-1:0] third_free;
  logic [2:0] first_index;
  logic [2:0] second_index;
  logic [2:0] third_index;
  logic [1:0] write_count;
  logic [QUEUE_DEPTH-1:0] written;

  assign available = free | (pop ? (QUEUE_DEPTH'(1) << pop_entry) : '0);
  assign first_free = lowest(available);
  assign second_free = lowest(available & ~first_free);
  assign third_free = lowest(available & ~first_free & ~second_free);
  assign first_index = encode(first_free);
  assign second_index = encode(second_free);
  assign third_index = encode(third_free);
  assign write_count = {1'b0, bus0_valid} + {1'b0, bus1_valid} + {1'b0, release_valid};

  // entry storage
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic write0;
    logic write1;
    logic write2;
    logic entry_clk;
    header_t entry_header;
    logic [255:0] entry_data;

    assign write0 = bus0_valid && first_free[i];
    assign write1 = bus1_valid && (bus0_valid ? second_free[i] : first_free[i]);

    always_comb begin
      if (bus0_valid && bus1_valid) begin
        write2 = release_valid && third_free[i];
      end else if (bus0_valid || bus1_valid) begin
        write2 = release_valid && second_free[i];
      end else begin
        write2 = release_valid && first_free[i];
      end
    end

    assign written[i] = write0 || write1 || write2;

    inr_clock_gate u_gate (
      .clk(clk),
      .enable(written[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    // a release leaves the data field as it was
    always_ff @(posedge entry_clk) begin
      if (write0) begin
        entry_header <= header0;
      end else if (write1) begin
        entry_header <= header1;
      end else begin
        entry_header <= header_release;
      end
      if (write1) begin
        entry_data <= bus1.data;
      end else begin
        entry_data <= bus0.data;
      end
    end

    assign header[i] = entry_header;
    assign data[i] = entry_data;
  end

  // queue order, oldest first
  // the pop removes the item at pick and moves the younger ones down. New items land at base,
  // base + 1 and base + 2, which come from registers.
  logic [6:0] order_slot [QUEUE_DEPTH];
  logic [2:0] order_entry [QUEUE_DEPTH];
  logic [6:0] slot_next [QUEUE_DEPTH];
  logic [2:0] entry_next [QUEUE_DEPTH];
  logic [3:0] base;

  assign base = {1'b0, count} - {3'b000, pop};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_order
    localparam int YOUNGER = (i + 1) % QUEUE_DEPTH;
    logic at_first;
    logic at_second;
    logic at_third;
    logic shift;

    assign at_first = (base == 4'(i));
    assign at_second = (base + 4'd1 == 4'(i));
    assign at_third = (base + 4'd2 == 4'(i));
    assign shift = pop && (pick <= 3'(i)) && (i < QUEUE_DEPTH - 1);

    always_comb begin
      slot_next[i] = order_slot[i];
      entry_next[i] = order_entry[i];
      if (at_first && bus0_valid) begin
        slot_next[i] = bus0.slot;
        entry_next[i] = first_index;
      end else if (at_first && bus1_valid) begin
        slot_next[i] = bus1.slot;
        entry_next[i] = first_index;
      end else if (at_first && release_valid) begin
        slot_next[i] = release_slot;
        entry_next[i] = first_index;
      end else if (at_second && bus0_valid && bus1_valid) begin
        slot_next[i] = bus1.slot;
        entry_next[i] = second_index;
      end else if (at_second && (bus0_valid != bus1_valid) && release_valid) begin
        slot_next[i] = release_slot;
        entry_next[i] = second_index;
      end else if (at_third && bus0_valid && bus1_valid && release_valid) begin
        slot_next[i] = release_slot;
        entry_next[i] = third_index;
      end else if (shift) begin
        slot_next[i] = order_slot[YOUNGER];
        entry_next[i] = order_entry[YOUNGER];
      end
    end

    always_ff @(posedge clk) begin
      order_slot[i] <= slot_next[i];
      order_entry[i] <= entry_next[i];
    end
  end

  // next pop, decided a cycle ahead
  // it takes the oldest item, after this cycle's pop and writes, whose slot differs from the
  // slot popped now. The compares are made on the registered list and on each bus before the
  // pop's shift and the late bus valids select among them.
  logic [QUEUE_DEPTH-1:0] differs;
  logic [QUEUE_DEPTH-1:0] kept_differs;
  logic bus0_differs;
  logic bus1_differs;
  logic release_differs;
  logic first_differs;
  logic second_differs;
  logic third_differs;
  logic [QUEUE_DEPTH-1:0] candidate;
  logic [2:0] pick_next;
  logic pop_next;

  assign bus0_differs = !pop || (bus0.slot != pop_slot);
  assign bus1_differs = !pop || (bus1.slot != pop_slot);
  assign release_differs = !pop || (release_slot != pop_slot);

  always_comb begin
    if (bus0_valid) begin
      first_differs = bus0_differs;
    end else if (bus1_valid) begin
      first_differs = bus1_differs;
    end else begin
      first_differs = release_valid && release_differs;
    end
    if (bus0_valid && bus1_valid) begin
      second_differs = bus1_differs;
    end else begin
      second_differs = (bus0_valid || bus1_valid) && release_valid && release_differs;
    end
    third_differs = bus0_valid && bus1_valid && release_valid && release_differs;
  end

  // queued items first: their compares, positions and entries come from registers alone
  logic [QUEUE_DEPTH-1:0] queued_candidate;
  logic [6:0] queued_slot [QUEUE_DEPTH];
  logic [2:0] queued_entry [QUEUE_DEPTH];
  logic queued_any;
  logic [2:0] queued_pick;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_candidate
    localparam int YOUNGER = (i + 1) % QUEUE_DEPTH;
    logic moves;

    assign moves = pop && (pick <= 3'(i));
    assign differs[i] = !pop || (order_slot[i] != pop_slot);
    assign kept_differs[i] = moves ? differs[YOUNGER] : differs[i];
    assign queued_candidate[i] = (base > 4'(i)) && kept_differs[i];
    assign queued_slot[i] = moves ? order_slot[YOUNGER] : order_slot[i];
    assign queued_entry[i] = moves ? order_entry[YOUNGER] : order_entry[i];
  end

  assign queued_any = (queued_candidate != '0);
  assign queued_pick = encode(lowest(queued_candidate));

  // then this cycle's writes, whose late valids and slots pass only a short select
  logic [2:0] arrival_position;
  logic [2:0] arrival_entry;
  logic [6:0] arrival_slot;

  always_comb begin
    if (first_differs) begin
      arrival_position = base[2:0];
      arrival_entry = first_index;
      arrival_slot = bus0_valid ? bus0.slot : (bus1_valid ? bus1.slot : release_slot);
    end else if (second_differs) begin
      arrival_position = base[2:0] + 3'd1;
      arrival_entry = second_index;
      arrival_slot = (bus0_valid && bus1_valid) ? bus1.slot : release_slot;
    end else begin
      arrival_position = base[2:0] + 3'd2;
      arrival_entry = third_index;
      arrival_slot = release_slot;
    end
  end

  assign pick_next = queued_any ? queued_pick : arrival_position;
  assign pop_next = queued_any || first_differs || second_differs || third_differs;

  // the full candidate list, for the check below
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_listed
    always_comb begin
      if (base > 4'(i)) begin
        candidate[i] = kept_differs[i];
      end else if (base == 4'(i)) begin
        candidate[i] = first_differs;
      end else if (base + 4'd1 == 4'(i)) begin
        candidate[i] = second_differs;
      end else if (base + 4'd2 == 4'(i)) begin
        candidate[i] = third_differs;
      end else begin
        candidate[i] = 1'b0;
      end
    end
  end

  pick_oldest : assert property (@(posedge clk) disable iff (!rst_n)
                                 pop_next == (candidate != '0) && (!pop_next || pick_next == encode(lowest(candidate))))
    else $error("queue pick differs from the oldest candidate");

  // pop is a register, so the read addresses settle early. Its copies drive the five memory
  // address selects and the lookup header loads, to keep each fanout low. A gap on the bus
  // leaves the next cycle without a pop, as the head's shadow of the queue expects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
      pop_copy <= '0;
    end else begin
      pop <= pop_next && !gap;
      pop_copy <= {6{pop_next && !gap}};
    end
  end

  always_ff @(posedge clk) begin
    pick <= pick_next;
    pop_entry <= queued_any ? queued_entry[queued_pick] : arrival_entry;
    pop_slot <= queued_any ? queued_slot[queued_pick] : arrival_slot;
  end

  pick_entry : assert property (@(posedge clk) disable iff (!rst_n)
                                !pop_next || ((queued_any ? queued_entry[queued_pick] : arrival_entry) == entry_next[pick_next]
                                              && (queued_any ? queued_slot[queued_pick] : arrival_slot) == slot_next[pick_next]))
    else $error("queue pick's entry differs from the list");

  // head entry
  header_t head;

  always_comb begin
    head = '0;
    head_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop_entry == 3'(i)) begin
        head = header[i];
        head_data = data[i];
      end
    end
  end

  assign head_release = head.release_entry;
  assign head_port = head.port;
  assign head_slot = pop_slot;
  assign head_tree = head.tree;
  assign head_epoch = head.epoch;
  assign head_seq = head.seq;
  assign head_child = head.child;
  assign head_child_set = head.child_set;
  assign head_parent = head.parent;
  assign head_op = head.op;
  assign head_dtype = head.dtype;

  // count and free entries
  logic [3:0] count_next;

  assign count_next = {1'b0, count} + {2'b00, write_count} - {3'b000, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      free <= '1;
    end else begin
      count <= count_next[2:0];
      free <= available & ~written;
    end
  end

  // the head's shadow must never let the queue overflow
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) count_next <= 4'(QUEUE_DEPTH))
    else $error("slice input queue overflow");

  free_entries : assert property (@(posedge clk) disable iff (!rst_n) $countones(free) == QUEUE_DEPTH - int'(count))
    else $error("slice input queue free entries disagree with its count");

  popped_item : assert property (@(posedge clk) disable iff (!rst_n)
      pop |-> ((pick < count) && (order_slot[pick] == pop_slot) && (order_entry[pick] == pop_entry)))
    else $error("slice input queue pop does not name a queued item");

  slot_changes : assert property (@(posedge clk) disable iff (!rst_n) (pop && $past(pop)) |-> (head_slot != $past(head_slot)))
    else $error("slice input queue popped one slot in two consecutive cycles");

  // an item passes over only items of the slot popped in the previous cycle, so the items of
  // one slot leave in their order; a gap holds every item
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_order_check
    passed_over : assert property (@(posedge clk) disable iff (!rst_n)
        (!$past(gap) && (3'(i) < count) && (!pop || (3'(i) < pick))) |-> ($past(pop) && (order_slot[i] == $past(head_slot))))
      else $error("slice input queue held an item of another slot");
  end

endmodule
