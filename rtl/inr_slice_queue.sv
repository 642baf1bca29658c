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
  logic interlock;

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
  logic [2:0] write_pointer;
  logic [2:0] position0;
  logic [2:0] position1;
  logic [2:0] position2;
  logic [1:0] write_count;

  assign write_pointer = wrap({1'b0, read_pointer} + {1'b0, count});
  assign position0 = write_pointer;
  assign position1 = wrap({1'b0, write_pointer} + {3'b000, bus0_valid});
  assign position2 = wrap({1'b0, write_pointer} + {3'b000, bus0_valid} + {3'b000, bus1_valid});
  assign write_count = {1'b0, bus0_valid} + {1'b0, bus1_valid} + {1'b0, release_valid};

  // entry storage
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic write0;
    logic write1;
    logic write2;
    logic entry_clk;
    header_t entry_header;
    logic [255:0] entry_data;

    assign write0 = bus0_valid && (position0 == i);
    assign write1 = bus1_valid && (position1 == i);
    assign write2 = release_valid && (position2 == i);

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
  // the pop rule is decided from registers alone, so the read address is settled early
  logic [6:0] order [QUEUE_DEPTH];
  logic [6:0] first_incoming;
  logic [3:0] base;
  logic [3:0] base1;
  logic [3:0] base2;
  logic interlock_next;

  assign pop = (count != 3'd0) && !interlock;

  assign base = {1'b0, count} - {3'b000, pop};
  assign base1 = base + {3'b000, bus0_valid};
  assign base2 = base1 + {3'b000, bus1_valid};

  always_comb begin
    if (bus0_valid) begin
      first_incoming = bus0.slot;
    end else if (bus1_valid) begin
      first_incoming = bus1.slot;
    end else begin
      first_incoming = release_slot;
    end
  end

  // the interlock holds the new head if it names the slot popped now
  always_comb begin
    if (count > 3'd1) begin
      interlock_next = pop && (order[1] == order[0]);
    end else begin
      interlock_next = pop && (write_count != 2'd0) && (first_incoming == order[0]);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (bus0_valid && (base == 4'(i))) begin
        order[i] <= bus0.slot;
      end else if (bus1_valid && (base1 == 4'(i))) begin
        order[i] <= bus1.slot;
      end else if (release_valid && (base2 == 4'(i))) begin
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
      interlock <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= wrap({1'b0, read_pointer} + 4'd1);
      end
      count <= count_next[2:0];
      interlock <= interlock_next;
    end
  end

  // the head's shadow must never let the queue overflow
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) count_next <= 4'(QUEUE_DEPTH))
    else $error("slice input queue overflow");

endmodule
