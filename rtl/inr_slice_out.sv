module inr_slice_out
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] slice_id,

  input  logic record_valid,
  input  rsp_record_t record,

  input  logic result_write,
  input  logic [6:0] result_slot,
  input  logic [7:0] result_tree,
  input  logic [7:0] result_epoch,
  input  logic [15:0] result_seq,
  input  logic [7:0] result_parent,
  input  logic [1:0] result_op,
  input  logic [1:0] result_dtype,
  input  logic [255:0] result_data,
  output logic [1:0] result_count,

  input  logic ctl_res_free,
  input  logic ctl_res_stop,

  output logic rsp_valid,
  output logic [31:0] rsp_record,
  output result_bus_t res_bus,
  output logic sts_result_waiting
);

  typedef struct packed {
    logic [6:0] slot;
    logic [7:0] tree;
    logic [7:0] epoch;
    logic [15:0] seq;
    logic [7:0] parent;
    logic [1:0] op;
    logic [1:0] dtype;
    logic [255:0] data;
  } result_t;

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_record <= record;
  end

  // result fifo, the head always in head_entry so that res_bus leaves from registers
  result_t incoming;
  result_t head_entry;
  result_t tail_entry;
  logic [1:0] count;
  logic [1:0] count_next;
  logic waiting;
  logic pop;
  logic shift;
  logic write_head;
  logic write_tail;
  logic head_clk;
  logic tail_clk;

  assign incoming.slot = result_slot;
  assign incoming.tree = result_tree;
  assign incoming.epoch = result_epoch;
  assign incoming.seq = result_seq;
  assign incoming.parent = result_parent;
  assign incoming.op = result_op;
  assign incoming.dtype = result_dtype;
  assign incoming.data = result_data;

  // ctl_res_free arrives late, and here it selects the head's next value
  assign pop = waiting && ctl_res_free && !ctl_res_stop;
  assign shift = pop && (count == 2'd2);
  assign write_head = result_write && ((count == 2'd0) || ((count == 2'd1) && pop));
  assign write_tail = result_write && !write_head;

  inr_clock_gate u_head_gate (
    .clk(clk),
    .enable(write_head || shift),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  inr_clock_gate u_tail_gate (
    .clk(clk),
    .enable(write_tail),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (shift) begin
      head_entry <= tail_entry;
    end else begin
      head_entry <= incoming;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= incoming;
  end

  // a separate non-empty flag drives the valid pins from a register
  assign count_next = count + {1'b0, result_write} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      waiting <= 1'b0;
    end else begin
      count <= count_next;
      waiting <= (count_next != 2'd0);
    end
  end

  // a write into a full fifo would be lost
  result_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(result_write && (count == 2'd2)))
    else $error("slice result fifo overflow");

  assign result_count = count;

  // result bus
  assign res_bus.valid = waiting;
  assign res_bus.slice = slice_id;
  assign res_bus.slot = head_entry.slot;
  assign res_bus.tree = head_entry.tree;
  assign res_bus.epoch = head_entry.epoch;
  assign res_bus.seq = head_entry.seq;
  assign res_bus.parent = head_entry.parent;
  assign res_bus.op = head_entry.op;
  assign res_bus.dtype = head_entry.dtype;
  assign res_bus.data = head_entry.data;

  assign sts_result_waiting = waiting;

endmodule
