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

  function automatic logic [2:0] wrap(input logic [3:0] index);
    logic [2:0] wrapped;
    wrapped = (index >= 4'd6) ? 3'(index - 4'd6) : index[2:0];
    return wrapped;
  endfunction

  logic [2:0] read_pointer;
  logic [2:0] count;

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

  // write positions, bus 0 then bus 1 then the release
  // the positions are decoded from registers, so the late bus valids only choose among them
  logic [2:0] write_pointer;
  logic [2:0] second_pointer;
  logic [2:0] third_pointer;
  logic [1:0] write_count;

  assign write_pointer = wrap({1'b0, read_pointer} + {1'b0, count});
  assign second_pointer = wrap({1'b0, write_pointer} + 4'd1);
  assign third_pointer = wrap({1'b0, write_pointer} + 4'd2);
  assign write_count = {1'b0, bus0_valid} + {1'b0, bus1_valid} + {1'b0, release_valid};

  // entry storage
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic write0;
    logic write1;
    logic write2;
    logic entry_clk;
    header_t entry_header;
    logic [255:0] entry_data;

    logic at_first;
    logic at_second;
    logic at_third;

    assign at_first = (write_pointer == i);
    assign at_second = (second_pointer == i);
    assign at_third = (third_pointer == i);
    assign write0 = bus0_valid && at_first;
    assign write1 = bus1_valid && (bus0_valid ? at_second : at_first);

    always_comb begin
      if (bus0_valid && bus1_valid) begin
        write2 = release_valid && at_third;
      end else if (bus0_valid || bus1_valid) begin
        write2 = release_valid && at_second;
      end else begin
        write2 = release_valid && at_first;
      end
    end

    inr_clock_gate u_gate (
      .clk(clk),
      .enable(write0 || write1 || write2),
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

  // slots in queue order, the head in order[0]
  logic [6:0] order [QUEUE_DEPTH];
  logic [3:0] base;
  logic interlock_next;

  assign base = {1'b0, count} - {3'b000, pop};

  // the interlock holds the new head if it names the slot popped now
  always_comb begin
    if (count > 3'd1) begin
      interlock_next = pop && (order[1] == order[0]);
    end else if (bus0_valid) begin
      interlock_next = pop && (bus0.slot == order[0]);
    end else if (bus1_valid) begin
      interlock_next = pop && (bus1.slot == order[0]);
    end else begin
      interlock_next = pop && release_valid && (release_slot == order[0]);
    end
  end

  // new slots land at base, base + 1 and base + 2, which come from registers
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_order
    logic at_first;
    logic at_second;
    logic at_third;

    assign at_first = (base == 4'(i));
    assign at_second = (base + 4'd1 == 4'(i));
    assign at_third = (base + 4'd2 == 4'(i));

    always_ff @(posedge clk) begin
      if (at_first && bus0_valid) begin
        order[i] <= bus0.slot;
      end else if (at_first && bus1_valid) begin
        order[i] <= bus1.slot;
      end else if (at_first && release_valid) begin
        order[i] <= release_slot;
      end else if (at_second && bus0_valid && bus1_valid) begin
        order[i] <= bus1.slot;
      end else if (at_second && (bus0_valid != bus1_valid) && release_valid) begin
        order[i] <= release_slot;
      end else if (at_third && bus0_valid && bus1_valid && release_valid) begin
        order[i] <= release_slot;
      end else if (pop && (i < QUEUE_DEPTH - 1)) begin
        order[i] <= order[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // head entry
  header_t head;

  always_comb begin
    head = '0;
    head_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_pointer == 3'(i)) begin
        head = header[i];
        head_data = data[i];
      end
    end
  end

  assign head_release = head.release_entry;
  assign head_port = head.port;
  assign head_slot = order[0];
  assign head_tree = head.tree;
  assign head_epoch = head.epoch;
  assign head_seq = head.seq;
  assign head_child = head.child;
  assign head_child_set = head.child_set;
  assign head_parent = head.parent;
  assign head_op = head.op;
  assign head_dtype = head.dtype;

  // pointers
  logic [3:0] count_next;

  assign count_next = {1'b0, count} + {2'b00, write_count} - {3'b000, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= wrap({1'b0, read_pointer} + 4'd1);
      end
      count <= count_next[2:0];
    end
  end

  // pop, decided a cycle ahead
  // pop is a register, so the read addresses settle early. Its copies drive the
  // five memory address selects and the lookup header loads, to keep each fanout low.
  logic pop_next;

  assign pop_next = ((count > {2'b00, pop}) || (write_count != 2'd0)) && !interlock_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
      pop_copy <= '0;
    end else begin
      pop <= pop_next;
      pop_copy <= {6{pop_next}};
    end
  end

  // the head's shadow must never let the queue overflow
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) count_next <= 4'(QUEUE_DEPTH))
    else $error("slice input queue overflow");

endmodule
