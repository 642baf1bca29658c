module inr_record_fifo #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic write,
  input  logic [31:0] write_record,

  input  logic pop,
  input  logic pop_second,
  output logic [31:0] head_record,
  output logic [31:0] second_record,
  output logic not_empty,
  output logic two_waiting,
  output logic not_full
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [31:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] count;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    logic [POINTER_BITS-1:0] next;
    next = (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      second_pointer <= POINTER_BITS'(1 % DEPTH);
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop_second) begin
        read_pointer <= advance(second_pointer);
        second_pointer <= advance(advance(second_pointer));
      end else if (pop) begin
        read_pointer <= second_pointer;
        second_pointer <= advance(second_pointer);
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop) - COUNT_BITS'(pop_second);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= write_record;
    end
  end

  assign head_record = entries[read_pointer];
  // the second entry's pointer is kept in a register of its own, to keep the increment off
  // the merge's path
  assign second_record = entries[second_pointer];
  assign not_empty = (count != '0);
  assign two_waiting = (count > COUNT_BITS'(1));
  assign not_full = (count != COUNT_BITS'(DEPTH));

  second_follows : assert property (@(posedge clk) disable iff (!rst_n) second_pointer == advance(read_pointer))
    else $error("record fifo second pointer out of step");

  fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(write && !pop && !not_full))
    else $error("record fifo overflow");

  second_pop : assert property (@(posedge clk) disable iff (!rst_n) !(pop_second && !(pop && two_waiting)))
    else $error("second record popped without the first");

endmodule
