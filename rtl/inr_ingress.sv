module inr_ingress
  import inr_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [63:0] s_axis_tuser,

  // ordering against the other port
  input  logic [1:0] other_pending,
  input  logic other_leave,
  input  logic other_accept,
  output logic accept,
  output logic [1:0] pending,

  // stage 1 towards dispatch
  output logic beat_valid,
  output logic [255:0] beat_data,
  output logic [7:0] beat_tree,
  output logic [7:0] beat_epoch,
  output logic [15:0] beat_seq,
  output logic [3:0] beat_child,
  output logic [9:0] beat_index,
  output logic [1:0] beat_older,
  input  logic beat_take,

  output logic skid_valid,
  output logic [2:0] skid_slice
);

  typedef struct packed {
    logic [1:0] older;
    logic [9:0] index;
    logic [3:0] child;
    logic [15:0] seq;
    logic [7:0] epoch;
    logic [7:0] tree;
  } header_t;

  // bits 63:36 of tuser are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  ingress_user_t user;
  /* verilator lint_on UNUSEDSIGNAL */
  header_t incoming;
  logic [1:0] older_new;
  logic [2:0] other_after;

  assign user = ingress_user_t'(s_axis_tuser);

  // beats still waiting on the other port are older, and so is a beat
  // that port 0 takes in the same cycle
  assign other_after = {1'b0, other_pending} - {2'b00, other_leave} + {2'b00, other_accept && PORT};
  assign older_new = (other_after > 3'd3) ? 2'd3 : other_after[1:0];

  always_comb begin
    incoming.older = older_new;
    incoming.index = slot_hash(user.tree, user.seq);
    incoming.child = user.child;
    incoming.seq = user.seq;
    incoming.epoch = user.epoch;
    incoming.tree = user.tree;
  end

  // skid register with registered ready
  logic ready_q;
  logic main_valid;
  logic skid_valid_q;
  header_t main_header;
  header_t skid_header;
  logic [255:0] main_data;
  logic [255:0] skid_data;
  logic main_free;
  logic skid_valid_next;

  assign s_axis_tready = ready_q;
  assign accept = s_axis_tvalid && ready_q;
  assign main_free = !main_valid || beat_take;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid_q || accept);

  function automatic logic [1:0] age(input logic [1:0] older, input logic leave);
    logic [1:0] aged;
    aged = (leave && (older != 2'd0)) ? older - 2'd1 : older;
    return aged;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= enable && !skid_valid_next;
      if (main_free) begin
        main_valid <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid_q) begin
        main_header <= skid_header;
        main_header.older <= age(skid_header.older, other_leave);
        main_data <= skid_data;
      end else begin
        main_header <= incoming;
        main_data <= s_axis_tdata;
      end
    end else begin
      main_header.older <= age(main_header.older, other_leave);
    end
    if (!main_free && accept) begin
      skid_header <= incoming;
      skid_data <= s_axis_tdata;
    end else begin
      skid_header.older <= age(skid_header.older, other_leave);
    end
  end

  assign pending = {1'b0, main_valid} + {1'b0, skid_valid_q};

  assign beat_valid = main_valid;
  assign beat_data = main_data;
  assign beat_tree = main_header.tree;
  assign beat_epoch = main_header.epoch;
  assign beat_seq = main_header.seq;
  assign beat_child = main_header.child;
  assign beat_index = main_header.index;
  assign beat_older = main_header.older;

  assign skid_valid = skid_valid_q;
  assign skid_slice = skid_header.index[2:0];

endmodule
