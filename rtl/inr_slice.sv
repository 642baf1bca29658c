module inr_slice
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] slice_id,

  input  logic [BCAST_BITS-1:0] in0_bus,
  input  logic [BCAST_BITS-1:0] in1_bus,

  input  logic [15:0] ctl_timeout,
  input  logic ctl_scan_enable,
  input  logic ctl_res_free,
  input  logic ctl_res_stop,
  input  logic ctl_abort_grant,

  output logic rsp_valid,
  output logic [31:0] rsp_record,

  output logic [RESULT_BITS-1:0] res_bus,

  output logic sts_result_waiting,
  output logic sts_idle_request,
  output logic sts_busy,

  input  logic scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // one pass a contribution needs the full 256 bits in lanes
  if (LANES != 8) begin : g_lanes_check
    $error("inr_slice is built for LANES = 8 only");
  end

  // scan chains are stitched after synthesis
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

  // bus decode
  bcast_bus_t bus0;
  bcast_bus_t bus1;
  logic bus0_valid;
  logic bus1_valid;
  logic release_valid;
  logic [6:0] release_slot;
  logic gap;

  assign bus0 = in0_bus;
  assign bus1 = in1_bus;

  // tied at the top, which the multicycle path on slice_id rests on
  slice_id_constant : assert property (@(posedge clk) disable iff (!rst_n) $stable(slice_id))
    else $error("slice_id changed");
  assign bus0_valid = bus0.valid[slice_id];
  assign bus1_valid = bus1.valid[slice_id];
  assign release_valid = bus0.release_valid && (bus0.release_slice == slice_id);
  assign release_slot = bus0.release_slot;

  // bus 1 carries no release: its release fields name the slice that gets a gap
  assign gap = bus1.release_valid && (bus1.release_slice == slice_id);

  // input queue
  logic pop;
  logic [5:0] pop_copy;
  logic head_release;
  logic head_port;
  logic [6:0] head_slot;
  logic [7:0] head_tree;
  logic [7:0] head_epoch;
  logic [15:0] head_seq;
  logic [3:0] head_child;
  logic [15:0] head_child_set;
  logic [7:0] head_parent;
  logic [1:0] head_op;
  logic [1:0] head_dtype;
  logic [255:0] head_data;

  inr_slice_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bus0_valid(bus0_valid),
    .bus0(bus0),
    .bus1_valid(bus1_valid),
    .bus1(bus1),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .gap(gap),
    .pop(pop),
    .pop_copy(pop_copy),
    .head_release(head_release),
    .head_port(head_port),
    .head_slot(head_slot),
    .head_tree(head_tree),
    .head_epoch(head_epoch),
    .head_seq(head_seq),
    .head_child(head_child),
    .head_child_set(head_child_set),
    .head_parent(head_parent),
    .head_op(head_op),
    .head_dtype(head_dtype),
    .head_data(head_data)
  );

  // operation table and pipeline control
  logic [3:0] acc_read_enable;
  logic [6:0] acc_read_address [4];
  logic lookup_load;
  logic [LANES-1:0] lookup_reread;
  logic [LANES-1:0] acc_from_write;
  logic [LANES-1:0] acc_from_after;
  logic lane_valid;
  logic [LANES-1:0] lane_first;
  logic [1:0] lane_op [LANES];
  logic [1:0] lane_dtype [LANES];
  logic [LANES-1:0] lane_acc_from_write;
  logic [3:0] acc_write;
  logic [6:0] acc_write_address [4];
  logic record_valid;
  rsp_record_t record;
  logic result_write;
  logic [6:0] result_slot;
  logic [7:0] result_tree;
  logic [7:0] result_epoch;
  logic [15:0] result_seq;
  logic [7:0] result_parent;
  logic [1:0] result_op;
  logic [1:0] result_dtype;
  logic [1:0] result_count;

  inr_optable u_optable (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_timeout(ctl_timeout),
    .ctl_scan_enable(ctl_scan_enable),
    .ctl_abort_grant(ctl_abort_grant),
    .pop(pop),
    .pop_copy(pop_copy),
    .head_release(head_release),
    .head_port(head_port),
    .head_slot(head_slot),
    .head_tree(head_tree),
    .head_epoch(head_epoch),
    .head_seq(head_seq),
    .head_child(head_child),
    .head_child_set(head_child_set),
    .head_parent(head_parent),
    .head_op(head_op),
    .head_dtype(head_dtype),
    .result_count(result_count),
    .acc_read_enable(acc_read_enable),
    .acc_read_address(acc_read_address),
    .lookup_load(lookup_load),
    .lookup_reread(lookup_reread),
    .acc_from_write(acc_from_write),
    .acc_from_after(acc_from_after),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_op(lane_op),
    .lane_dtype(lane_dtype),
    .lane_acc_from_write(lane_acc_from_write),
    .acc_write(acc_write),
    .acc_write_address(acc_write_address),
    .record_valid(record_valid),
    .record(record),
    .result_write(result_write),
    .result_slot(result_slot),
    .result_tree(result_tree),
    .result_epoch(result_epoch),
    .result_seq(result_seq),
    .result_parent(result_parent),
    .result_op(result_op),
    .result_dtype(result_dtype),
    .sts_idle_request(sts_idle_request),
    .sts_busy(sts_busy)
  );

  // lookup stage contribution data
  logic lookup_clk;
  logic [255:0] lookup_value;

  inr_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(pop && !head_release),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_value <= head_data;
  end

  // accumulator memories
  logic [255:0] acc_read_data;
  logic [255:0] lane_result;
  logic [255:0] after_result;

  for (genvar m = 0; m < 4; m++) begin : g_acc
    inr_sram_1r1w u_acc (
      .clk(clk),
      .read_enable(acc_read_enable[m]),
      .read_address(acc_read_address[m]),
      .read_data(acc_read_data[64*m +: 64]),
      .write_enable(acc_write[m]),
      .write_address(acc_write_address[m]),
      .write_data(lane_result[64*m +: 64]),
      .write_mask({64{1'b1}})
    );
  end

  // words not yet in the accumulator
  logic [255:0] acc_current;

  for (genvar i = 0; i < LANES; i++) begin : g_current
    always_comb begin
      if (acc_from_write[i]) begin
        acc_current[32*i +: 32] = lane_result[32*i +: 32];
      end else if (acc_from_after[i]) begin
        acc_current[32*i +: 32] = after_result[32*i +: 32];
      end else begin
        acc_current[32*i +: 32] = acc_read_data[32*i +: 32];
      end
    end
  end

  // decision stage operands
  logic decision_clk;
  logic [255:0] decision_acc;
  logic [255:0] decision_value;

  inr_clock_gate u_decision_gate (
    .clk(clk),
    .enable(lookup_load),
    .scan_en(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_acc <= acc_current;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_value
    always_ff @(posedge decision_clk) begin
      if (lookup_reread[i]) begin
        decision_value[32*i +: 32] <= acc_current[32*i +: 32];
      end else begin
        decision_value[32*i +: 32] <= lookup_value[32*i +: 32];
      end
    end
  end

  // the interlocked contribution adds onto the sum in the write stage
  logic [255:0] lane_acc;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_acc[32*i +: 32] = lane_acc_from_write[i] ? lane_result[32*i +: 32] : decision_acc[32*i +: 32];

    inr_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .valid(lane_valid),
      .op(lane_op[i]),
      .dtype(lane_dtype[i]),
      .first(lane_first[i]),
      .acc(lane_acc[32*i +: 32]),
      .val(decision_value[32*i +: 32]),
      .result(lane_result[32*i +: 32])
    );
  end

  // write stage copy for the cycle after the write
  logic after_clk;

  inr_clock_gate u_after_gate (
    .clk(clk),
    .enable(acc_write[0]),
    .scan_en(scan_en),
    .gated_clk(after_clk)
  );

  always_ff @(posedge after_clk) begin
    after_result <= lane_result;
  end

  // responses and results
  result_bus_t result_bus;

  inr_slice_out u_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .record_valid(record_valid),
    .record(record),
    .result_write(result_write),
    .result_slot(result_slot),
    .result_tree(result_tree),
    .result_epoch(result_epoch),
    .result_seq(result_seq),
    .result_parent(result_parent),
    .result_op(result_op),
    .result_dtype(result_dtype),
    .result_data(lane_result),
    .result_count(result_count),
    .ctl_res_free(ctl_res_free),
    .ctl_res_stop(ctl_res_stop),
    .rsp_valid(rsp_valid),
    .rsp_record(rsp_record),
    .res_bus(result_bus),
    .sts_result_waiting(sts_result_waiting)
  );

  assign res_bus = result_bus;

endmodule
