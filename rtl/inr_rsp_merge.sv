module inr_rsp_merge
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [SLICES-1:0] slice_valid,
  input  logic [31:0] slice_record [SLICES],

  input  logic [1:0] head_valid,
  input  logic [31:0] head_record [2],
  output logic [1:0] head_room,

  // entry reservation for dispatch, from the launch register
  input  logic [SLICES-1:0] dispatch0,
  input  logic [SLICES-1:0] dispatch1,
  output logic [SLICES-1:0] credit_one,
  output logic [SLICES-1:0] credit_two,

  input  logic scanner_enable,
  output logic [SLICES-1:0] abort_grant,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [63:0] rsp_data,

  output logic [1:0] count_record_valid,
  output logic [2:0] count_record_kind [2]
);

  // a slice's fifo keeps two entries for abort records beside those of its contributions
  localparam int SLICE_DEPTH = 20;
  localparam int ABORT_DEPTH = 2;
  localparam int HEAD_DEPTH = 4;
  localparam int SOURCES = SLICES + 2;

  // source fifos, slices first, then the two head queues
  logic [SOURCES-1:0] not_empty;
  logic [SOURCES-1:0] two_waiting;
  logic [SOURCES-1:0] pop;
  logic [SOURCES-1:0] pop_second;
  logic [31:0] head_of [SOURCES];
  logic [31:0] second_of [SOURCES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_fifo
    logic unused_not_full;

    inr_record_fifo #(.DEPTH(SLICE_DEPTH + ABORT_DEPTH)) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .write(slice_valid[s]),
      .write_record(slice_record[s]),
      .pop(pop[s]),
      .pop_second(pop_second[s]),
      .head_record(head_of[s]),
      .second_record(second_of[s]),
      .not_empty(not_empty[s]),
      .two_waiting(two_waiting[s]),
      .not_full(unused_not_full)
    );
  end

  for (genvar p = 0; p < 2; p++) begin : g_head_fifo
    inr_record_fifo #(.DEPTH(HEAD_DEPTH)) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .write(head_valid[p]),
      .write_record(head_record[p]),
      .pop(pop[SLICES + p]),
      .pop_second(pop_second[SLICES + p]),
      .head_record(head_of[SLICES + p]),
      .second_record(second_of[SLICES + p]),
      .not_empty(not_empty[SLICES + p]),
      .two_waiting(two_waiting[SLICES + p]),
      .not_full(unused_not_full)
    );

    // the answer of the last launch is written in this cycle, so the next
    // one needs a second free entry
    logic [2:0] fill;
    logic unused_not_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill <= '0;
      end else begin
        fill <= fill + 3'(head_valid[p]) - 3'(pop[SLICES + p]) - 3'(pop_second[SLICES + p]);
      end
    end

    assign head_room[p] = head_valid[p] ? (fill < 3'(HEAD_DEPTH - 1)) : (fill < 3'(HEAD_DEPTH));
  end

  // two records a beat, round robin over the sources: one from each of the first two
  // sources waiting, or two from one source when no other waits
  // the round robin is kept as a mask of the sources at or after the pointer, so that the
  // first and second sources are found by two lowest-bit searches, and the records are
  // selected by one-hot and-or trees
  logic [SOURCES-1:0] after_pointer;
  logic [SOURCES-1:0] waiting_after;
  logic [SOURCES-1:0] first_hot;
  logic [SOURCES-1:0] second_hot;
  logic [SOURCES-1:0] rest;
  logic [SOURCES-1:0] rest_after;
  logic [SOURCES-1:0] last_hot;
  logic first_found;
  logic second_found;
  logic first_twice;
  logic load;

  function automatic logic [SOURCES-1:0] lowest_source(input logic [SOURCES-1:0] mask);
    logic [SOURCES-1:0] bit_set;
    bit_set = mask & (~mask + SOURCES'(1));
    return bit_set;
  endfunction

  assign waiting_after = not_empty & after_pointer;
  assign first_hot = (waiting_after != '0) ? lowest_source(waiting_after) : lowest_source(not_empty);
  assign rest = not_empty & ~first_hot;
  assign rest_after = waiting_after & ~first_hot;
  assign second_hot = (rest_after != '0) ? lowest_source(rest_after) : lowest_source(rest);
  assign first_found = (not_empty != '0);
  assign second_found = (rest != '0);

  // the sources see a registered ready: a beat that meets a held output
  // register waits in the spare register, so rsp_ready only steers the
  // output register's input and never reaches the fifos and credits
  logic spare_valid;
  logic [63:0] spare_data;
  logic [63:0] beat;
  logic [31:0] first_record;
  logic [31:0] first_second_record;
  logic [31:0] second_record;

  always_comb begin
    first_record = '0;
    first_second_record = '0;
    second_record = '0;
    for (int source = 0; source < SOURCES; source++) begin
      first_record = first_record | (first_hot[source] ? head_of[source] : 32'd0);
      first_second_record = first_second_record | (first_hot[source] ? second_of[source] : 32'd0);
      second_record = second_record | (second_hot[source] ? head_of[source] : 32'd0);
    end
  end

  assign load = !spare_valid;
  assign first_twice = first_found && !second_found && ((first_hot & two_waiting) != '0);
  assign beat[31:0] = first_record;

  always_comb begin
    if (second_found) begin
      beat[63:32] = second_record;
    end else if (first_twice) begin
      beat[63:32] = first_second_record;
    end else begin
      beat[63:32] = 32'd0;
    end
  end

  always_comb begin
    pop = '0;
    pop_second = '0;
    if (load) begin
      pop = first_hot | second_hot;
    end
    if (load && first_twice) begin
      pop_second = first_hot;
    end
  end

  // the next pointer is the source after the last one served
  assign last_hot = second_found ? second_hot : first_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      spare_valid <= 1'b0;
      after_pointer <= '1;
    end else begin
      if (load && first_found) begin
        after_pointer <= last_hot[SOURCES-1] ? '1 : ~((last_hot << 1) - SOURCES'(1));
      end
      if (!rsp_valid || rsp_ready) begin
        rsp_valid <= spare_valid || first_found;
        spare_valid <= 1'b0;
      end else if (load && first_found) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rsp_valid || rsp_ready) begin
      rsp_data <= spare_valid ? spare_data : beat;
    end
    if (load) begin
      spare_data <= beat;
    end
  end

  // entries reserved per slice: contributions from launch until their records leave, and
  // abort grants from the grant until the abort record leaves
  logic [4:0] reserved [SLICES];
  logic [1:0] abort_reserved [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic grant;
    logic first_abort;
    logic second_abort;
    logic [1:0] aborts_left;
    logic [1:0] records_left;
    logic [4:0] reserved_base;
    logic [4:0] reserved_next;
    logic [4:0] reserved_less [3];
    logic [4:1] fits_less [3];
    logic [1:0] booking;
    logic [4:1] fits;

    // launches of the last cycle are booked in this one, so every credit
    // counts them on top of the register. fits[k] says k more entries fit.
    assign booking = 2'(dispatch0[s]) + 2'(dispatch1[s]);
    assign credit_one[s] = fits[1 + booking];
    assign credit_two[s] = fits[2 + booking];

    assign grant = scanner_enable && (abort_reserved[s] < 2'(ABORT_DEPTH));

    // the pops come from registers alone, so they only pick between finished sums
    assign first_abort = (rsp_kind_e'(head_of[s][2:0]) == RSP_ABORT);
    assign second_abort = (rsp_kind_e'(second_of[s][2:0]) == RSP_ABORT);
    assign aborts_left = 2'(pop[s] && first_abort) + 2'(pop_second[s] && second_abort);
    assign records_left = 2'(pop[s]) + 2'(pop_second[s]) - aborts_left;
    // the sums for none, one and two records leaving are formed beside the merge, which
    // then only picks one
    assign reserved_base = reserved[s] + 5'(booking);

    for (genvar d = 0; d < 3; d++) begin : g_less
      assign reserved_less[d] = reserved_base - 5'(d);
      for (genvar k = 1; k <= 4; k++) begin : g_fits
        assign fits_less[d][k] = ({1'b0, reserved_less[d]} + 6'(k)) <= 6'(SLICE_DEPTH);
      end
    end

    assign reserved_next = reserved_less[records_left];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[s] <= '0;
        abort_reserved[s] <= '0;
        abort_grant[s] <= 1'b0;
        fits <= '1;
      end else begin
        reserved[s] <= reserved_next;
        abort_reserved[s] <= abort_reserved[s] + 2'(grant) - aborts_left;
        abort_grant[s] <= grant;
        fits <= fits_less[records_left];
      end
    end

    reservation_kept : assert property (@(posedge clk) disable iff (!rst_n) reserved_next <= 5'(SLICE_DEPTH))
      else $error("response entries over-reserved");
  end

  // records that leave, for the counters
  assign count_record_valid[0] = rsp_valid && rsp_ready && (rsp_data[2:0] != RSP_EMPTY);
  assign count_record_valid[1] = rsp_valid && rsp_ready && (rsp_data[34:32] != RSP_EMPTY);
  assign count_record_kind[0] = rsp_data[2:0];
  assign count_record_kind[1] = rsp_data[34:32];

endmodule
