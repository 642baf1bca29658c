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

  // entry reservation for dispatch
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

  localparam int SLICE_DEPTH = 12;
  localparam int HEAD_DEPTH = 4;
  localparam int SOURCES = SLICES + 2;
  localparam int GRANTS = 2;

  // source fifos, slices first, then the two head queues
  logic [SOURCES-1:0] not_empty;
  logic [SOURCES-1:0] pop;
  logic [31:0] head_of [SOURCES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_fifo
    logic unused_not_full;

    inr_record_fifo #(.DEPTH(SLICE_DEPTH)) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .write(slice_valid[s]),
      .write_record(slice_record[s]),
      .pop(pop[s]),
      .head_record(head_of[s]),
      .not_empty(not_empty[s]),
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
      .head_record(head_of[SLICES + p]),
      .not_empty(not_empty[SLICES + p]),
      .not_full(head_room[p])
    );
  end

  // two records a beat, round robin over the sources
  localparam int INDEX_BITS = $clog2(SOURCES);

  logic [INDEX_BITS-1:0] pointer;
  logic [INDEX_BITS-1:0] first;
  logic [INDEX_BITS-1:0] second;
  logic first_found;
  logic second_found;
  logic load;

  always_comb begin
    logic [INDEX_BITS:0] index;
    first = '0;
    second = '0;
    first_found = 1'b0;
    second_found = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      index = {1'b0, pointer} + (INDEX_BITS + 1)'(i);
      if (index >= (INDEX_BITS + 1)'(SOURCES)) begin
        index = index - (INDEX_BITS + 1)'(SOURCES);
      end
      if (not_empty[index[INDEX_BITS-1:0]]) begin
        if (!first_found) begin
          first = index[INDEX_BITS-1:0];
          first_found = 1'b1;
        end else if (!second_found) begin
          second = index[INDEX_BITS-1:0];
          second_found = 1'b1;
        end
      end
    end
  end

  assign load = !rsp_valid || rsp_ready;

  always_comb begin
    pop = '0;
    if (load && first_found) begin
      pop[first] = 1'b1;
    end
    if (load && second_found) begin
      pop[second] = 1'b1;
    end
  end

  function automatic logic [INDEX_BITS-1:0] after(input logic [INDEX_BITS-1:0] index);
    logic [INDEX_BITS-1:0] next;
    next = (index == INDEX_BITS'(SOURCES - 1)) ? '0 : index + 1'b1;
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      pointer <= '0;
    end else if (load) begin
      rsp_valid <= first_found;
      if (second_found) begin
        pointer <= after(second);
      end else if (first_found) begin
        pointer <= after(first);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rsp_data[31:0] <= first_found ? head_of[first] : 32'd0;
      rsp_data[63:32] <= second_found ? head_of[second] : 32'd0;
    end
  end

  // reservation and abort grants per slice
  logic [3:0] reserved [SLICES];
  logic [1:0] grants [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic grant;
    logic abort_seen;
    logic [3:0] reserved_base;
    logic [3:0] reserved_next;

    assign abort_seen = slice_valid[s] && (rsp_kind_e'(slice_record[s][2:0]) == RSP_ABORT);

    // a grant keeps two entries free for the dispatch of the same cycle
    assign grant = scanner_enable && (grants[s] != 2'(GRANTS)) && (reserved[s] <= 4'(SLICE_DEPTH - 3));

    // the pop follows rsp_ready, so it only picks between finished sums
    assign reserved_base = reserved[s] + 4'(grant) + 4'(dispatch0[s]) + 4'(dispatch1[s]);
    assign reserved_next = pop[s] ? reserved_base - 4'd1 : reserved_base;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[s] <= '0;
        grants[s] <= '0;
        abort_grant[s] <= 1'b0;
        credit_one[s] <= 1'b0;
        credit_two[s] <= 1'b0;
      end else begin
        reserved[s] <= reserved_next;
        grants[s] <= grants[s] + 2'(grant) - 2'(abort_seen);
        abort_grant[s] <= grant;
        credit_one[s] <= pop[s] ? (reserved_base <= 4'(SLICE_DEPTH)) : (reserved_base <= 4'(SLICE_DEPTH - 1));
        credit_two[s] <= pop[s] ? (reserved_base <= 4'(SLICE_DEPTH - 1)) : (reserved_base <= 4'(SLICE_DEPTH - 2));
      end
    end

    reservation_kept : assert property (@(posedge clk) disable iff (!rst_n) reserved_next <= 4'(SLICE_DEPTH))
      else $error("response entries over-reserved");
  end

  // records that leave, for the counters
  assign count_record_valid[0] = rsp_valid && rsp_ready && (rsp_data[2:0] != RSP_EMPTY);
  assign count_record_valid[1] = rsp_valid && rsp_ready && (rsp_data[34:32] != RSP_EMPTY);
  assign count_record_kind[0] = rsp_data[2:0];
  assign count_record_kind[1] = rsp_data[34:32];

endmodule
