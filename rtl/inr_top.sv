module inr_top
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic s0_axis_tvalid,
  output logic s0_axis_tready,
  input  logic [255:0] s0_axis_tdata,
  input  logic [63:0] s0_axis_tuser,

  input  logic s1_axis_tvalid,
  output logic s1_axis_tready,
  input  logic [255:0] s1_axis_tdata,
  input  logic [63:0] s1_axis_tuser,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [63:0] m_axis_tuser,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [63:0] rsp_data,

  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);
  // core reset, then one register a station on its way east
  logic core_rst_n;
  logic pair0_rst_n;
  logic east1_rst_n;
  logic east2_rst_n;

  inr_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  always_ff @(posedge clk) begin
    pair0_rst_n <= core_rst_n;
  end

  // bus reset
  logic bus_rst_n;

  inr_reset_sync u_bus_reset_sync (
    .clk(pclk),
    .async_rst_n(presetn),
    .sync_rst_n(bus_rst_n)
  );

  // registers
  logic core_ready;
  logic core_ready_csr;
  logic request;
  logic request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;
  logic scanner_enable;
  logic [15:0] timeout;
  logic table_request;
  logic table_write;
  logic [7:0] table_tree;
  logic [63:0] table_wdata;
  logic table_done;
  logic table_error;
  logic [63:0] table_rdata;
  logic [1:0] count_beat;
  logic count_result;
  logic [1:0] count_record_valid;
  logic [2:0] count_record_kind [2];

  inr_apb u_apb (
    .pclk(pclk),
    .presetn(bus_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_ready_async(core_ready_csr),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge_async(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  inr_csr u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_async(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .core_ready(core_ready),
    .core_ready_out(core_ready_csr),
    .scanner_enable(scanner_enable),
    .timeout(timeout),
    .table_request(table_request),
    .table_write(table_write),
    .table_tree(table_tree),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_error(table_error),
    .table_rdata(table_rdata),
    .count_beat(count_beat),
    .count_result(count_result),
    .count_record_valid(count_record_valid),
    .count_record_kind(count_record_kind)
  );

  // ingress
  logic [1:0] accept;
  logic [1:0] pending [2];
  logic [1:0] beat_valid;
  logic [255:0] beat_data [2];
  logic [7:0] beat_tree [2];
  logic [7:0] beat_epoch [2];
  logic [15:0] beat_seq [2];
  logic [3:0] beat_child [2];
  logic [9:0] beat_index [2];
  logic [1:0] beat_older [2];
  logic [1:0] beat_take;
  logic [1:0] skid_valid;
  logic [2:0] skid_slice [2];
  logic [1:0] stage2_valid;
  logic [1:0] leave;

  // handshake outputs fall as soon as the core reset is asserted, not at the
  // next edge, so that no transfer is taken while the logic behind is in reset
  logic s0_ready;
  logic s1_ready;
  logic rsp_valid_q;
  logic m_axis_valid_q;

  assign s0_axis_tready = s0_ready && core_rst_n;
  assign s1_axis_tready = s1_ready && core_rst_n;
  assign rsp_valid = rsp_valid_q && core_rst_n;
  assign m_axis_tvalid = m_axis_valid_q && core_rst_n;

  inr_ingress #(.PORT(1'b0)) u_ingress0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(core_ready),
    .s_axis_tvalid(s0_axis_tvalid),
    .s_axis_tready(s0_ready),
    .s_axis_tdata(s0_axis_tdata),
    .s_axis_tuser(s0_axis_tuser),
    .other_pending(pending[1] + 2'(stage2_valid[1])),
    .other_leave(leave[1]),
    .other_accept(accept[1]),
    .accept(accept[0]),
    .pending(pending[0]),
    .beat_valid(beat_valid[0]),
    .beat_data(beat_data[0]),
    .beat_tree(beat_tree[0]),
    .beat_epoch(beat_epoch[0]),
    .beat_seq(beat_seq[0]),
    .beat_child(beat_child[0]),
    .beat_index(beat_index[0]),
    .beat_older(beat_older[0]),
    .beat_take(beat_take[0]),
    .skid_valid(skid_valid[0]),
    .skid_slice(skid_slice[0])
  );

  inr_ingress #(.PORT(1'b1)) u_ingress1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(core_ready),
    .s_axis_tvalid(s1_axis_tvalid),
    .s_axis_tready(s1_ready),
    .s_axis_tdata(s1_axis_tdata),
    .s_axis_tuser(s1_axis_tuser),
    .other_pending(pending[0] + 2'(stage2_valid[0])),
    .other_leave(leave[0]),
    .other_accept(accept[0]),
    .accept(accept[1]),
    .pending(pending[1]),
    .beat_valid(beat_valid[1]),
    .beat_data(beat_data[1]),
    .beat_tree(beat_tree[1]),
    .beat_epoch(beat_epoch[1]),
    .beat_seq(beat_seq[1]),
    .beat_child(beat_child[1]),
    .beat_index(beat_index[1]),
    .beat_older(beat_older[1]),
    .beat_take(beat_take[1]),
    .skid_valid(skid_valid[1]),
    .skid_slice(skid_slice[1])
  );

  assign count_beat = accept;

  // tree tables, one copy a port
  logic [1:0] lookup_valid;
  logic [7:0] lookup_tree [2];
  logic [1:0] lookup_ok;
  logic [63:0] entry [2];
  logic [1:0] sweep_done;
  logic read_request;
  logic [7:0] read_tree;
  logic read_done;
  logic unused_read_done;
  logic write_valid;
  logic [7:0] write_tree;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  inr_tree_table u_table0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .sweep_done(sweep_done[0]),
    .lookup_valid(lookup_valid[0]),
    .lookup_tree(lookup_tree[0]),
    .lookup_ok(lookup_ok[0]),
    .read_request(read_request),
    .read_tree(read_tree),
    .read_done(read_done),
    .entry(entry[0]),
    .write_valid(write_valid),
    .write_tree(write_tree),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  inr_tree_table u_table1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .sweep_done(sweep_done[1]),
    .lookup_valid(lookup_valid[1]),
    .lookup_tree(lookup_tree[1]),
    .lookup_ok(lookup_ok[1]),
    .read_request(1'b0),
    .read_tree(8'd0),
    .read_done(unused_read_done),
    .entry(entry[1]),
    .write_valid(write_valid),
    .write_tree(write_tree),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  assign core_ready = &sweep_done;

  // status from the slices, registered at the head
  logic [SLICES-1:0] slice_waiting;
  logic [SLICES-1:0] slice_idle_request;
  // pair 3 starts the result bus, so its waiting flags have no use
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0] head_waiting;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0] head_idle_request;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_waiting <= '0;
      head_idle_request <= '0;
    end else begin
      head_waiting <= slice_waiting;
      head_idle_request <= slice_idle_request;
    end
  end

  // dispatch
  logic [SLICES-1:0] credit_one;
  logic [SLICES-1:0] credit_two;
  logic [1:0] head_room;
  logic [SLICES-1:0] dispatch0;
  logic [SLICES-1:0] dispatch1;
  logic [1:0] head_valid;
  logic [31:0] head_record [2];
  logic release_push;
  logic [2:0] release_slice;
  logic [6:0] release_slot;
  logic [3:0] release_space;
  logic [BCAST_BITS-1:0] launch0;
  logic [BCAST_BITS-1:0] launch1;

  inr_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_tree(beat_tree),
    .beat_epoch(beat_epoch),
    .beat_seq(beat_seq),
    .beat_child(beat_child),
    .beat_index(beat_index),
    .beat_older(beat_older),
    .beat_take(beat_take),
    .skid_valid(skid_valid),
    .skid_slice(skid_slice),
    .stage2_valid(stage2_valid),
    .leave(leave),
    .lookup_valid(lookup_valid),
    .lookup_tree(lookup_tree),
    .lookup_ok(lookup_ok),
    .entry(entry),
    .credit_one(credit_one),
    .credit_two(credit_two),
    .head_room(head_room),
    .dispatch0(dispatch0),
    .dispatch1(dispatch1),
    .head_valid(head_valid),
    .head_record(head_record),
    .idle_request(head_idle_request),
    .release_push(release_push),
    .release_slice(release_slice),
    .release_slot(release_slot),
    .release_space(release_space),
    .bus0(launch0),
    .bus1(launch1)
  );

  // response merge
  logic [SLICES-1:0] arrived_valid;
  logic [31:0] arrived_record [SLICES];
  logic [SLICES-1:0] abort_grant;

  inr_rsp_merge u_rsp_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_valid(arrived_valid),
    .slice_record(arrived_record),
    .head_valid(head_valid),
    .head_record(head_record),
    .head_room(head_room),
    .dispatch0(dispatch0),
    .dispatch1(dispatch1),
    .credit_one(credit_one),
    .credit_two(credit_two),
    .scanner_enable(scanner_enable),
    .abort_grant(abort_grant),
    .rsp_valid(rsp_valid_q),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .count_record_valid(count_record_valid),
    .count_record_kind(count_record_kind)
  );

  // result merge
  logic [RESULT_BITS-1:0] bus_at_head;
  logic [3:0] pair_stop;

  inr_res_merge u_res_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .result_in(bus_at_head),
    .pair_waiting(head_waiting[2:0] | head_waiting[6:4]),
    .pair_stop(pair_stop),
    .m_axis_tvalid(m_axis_valid_q),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .count_result(count_result),
    .release_push(release_push),
    .release_slice(release_slice),
    .release_slot(release_slot),
    .release_space(release_space),
    .table_request(table_request),
    .table_write(table_write),
    .table_tree(table_tree),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_error(table_error),
    .table_rdata(table_rdata),
    .read_request(read_request),
    .read_tree(read_tree),
    .read_done(read_done),
    .read_entry(entry[0]),
    .write_valid(write_valid),
    .write_tree(write_tree),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  // channel east: pair 0 taps the launch registers, pair 1 E1, pairs 2 and 3 E2
  logic [BCAST_BITS-1:0] east1_bus0;
  logic [BCAST_BITS-1:0] east1_bus1;
  logic [15:0] east1_timeout;
  logic east1_scan_enable;
  logic [2:0] east1_stop;
  logic [5:0] east1_grant;
  logic [BCAST_BITS-1:0] east2_bus0;
  logic [BCAST_BITS-1:0] east2_bus1;
  logic [15:0] east2_timeout;
  logic east2_scan_enable;
  logic [1:0] east2_stop;
  logic [3:0] east2_grant;

  inr_station_east #(.PAIRS(3)) u_east1 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n_in(pair0_rst_n),
    .rst_n_out(east1_rst_n),
    .bus0_in(launch0),
    .bus1_in(launch1),
    .bus0_out(east1_bus0),
    .bus1_out(east1_bus1),
    .timeout_in(timeout),
    .scan_enable_in(scanner_enable),
    .res_stop_in(pair_stop[3:1]),
    .abort_grant_in({abort_grant[7], abort_grant[3], abort_grant[6], abort_grant[2], abort_grant[5], abort_grant[1]}),
    .timeout_out(east1_timeout),
    .scan_enable_out(east1_scan_enable),
    .res_stop_out(east1_stop),
    .abort_grant_out(east1_grant)
  );

  inr_station_east #(.PAIRS(2)) u_east2 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n_in(east1_rst_n),
    .rst_n_out(east2_rst_n),
    .bus0_in(east1_bus0),
    .bus1_in(east1_bus1),
    .bus0_out(east2_bus0),
    .bus1_out(east2_bus1),
    .timeout_in(east1_timeout),
    .scan_enable_in(east1_scan_enable),
    .res_stop_in(east1_stop[2:1]),
    .abort_grant_in(east1_grant[5:2]),
    .timeout_out(east2_timeout),
    .scan_enable_out(east2_scan_enable),
    .res_stop_out(east2_stop),
    .abort_grant_out(east2_grant)
  );

  // per-slice view of the channel, north slices 0-3 and south slices 4-7
  logic [BCAST_BITS-1:0] slice_bus0 [SLICES];
  logic [BCAST_BITS-1:0] slice_bus1 [SLICES];
  logic [15:0] slice_timeout [SLICES];
  logic [SLICES-1:0] slice_scan_enable;
  logic [SLICES-1:0] slice_stop;
  logic [SLICES-1:0] slice_grant;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_free;
  logic [SLICES-1:0] slice_rsp_valid;
  logic [SLICES-1:0] slice_waiting_raw;
  logic [SLICES-1:0] slice_idle_raw;
  logic [31:0] slice_rsp_record [SLICES];
  logic [RESULT_BITS-1:0] slice_result [SLICES];

  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int NORTH = side * 4;

    assign slice_bus0[NORTH] = launch0;
    assign slice_bus1[NORTH] = launch1;
    assign slice_timeout[NORTH] = timeout;
    assign slice_scan_enable[NORTH] = scanner_enable;
    assign slice_stop[NORTH] = pair_stop[0];
    assign slice_grant[NORTH] = abort_grant[NORTH];
    assign slice_rst_n[NORTH] = pair0_rst_n;

    assign slice_bus0[NORTH + 1] = east1_bus0;
    assign slice_bus1[NORTH + 1] = east1_bus1;
    assign slice_timeout[NORTH + 1] = east1_timeout;
    assign slice_scan_enable[NORTH + 1] = east1_scan_enable;
    assign slice_stop[NORTH + 1] = east1_stop[0];
    assign slice_grant[NORTH + 1] = east1_grant[side];
    assign slice_rst_n[NORTH + 1] = east1_rst_n;

    for (genvar pair = 2; pair < 4; pair++) begin : g_far
      assign slice_bus0[NORTH + pair] = east2_bus0;
      assign slice_bus1[NORTH + pair] = east2_bus1;
      assign slice_timeout[NORTH + pair] = east2_timeout;
      assign slice_scan_enable[NORTH + pair] = east2_scan_enable;
      assign slice_stop[NORTH + pair] = east2_stop[pair - 2];
      assign slice_grant[NORTH + pair] = east2_grant[2 * (pair - 2) + side];
      assign slice_rst_n[NORTH + pair] = east2_rst_n;
    end
  end

  // slot activity has no user at the head yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0] slice_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    inr_slice u_slice (
      .clk(clk),
      .rst_n(slice_rst_n[s]),
      .slice_id(3'(s)),
      .in0_bus(slice_bus0[s]),
      .in1_bus(slice_bus1[s]),
      .ctl_timeout(slice_timeout[s]),
      .ctl_scan_enable(slice_scan_enable[s]),
      .ctl_res_free(slice_free[s]),
      .ctl_res_stop(slice_stop[s]),
      .ctl_abort_grant(slice_grant[s]),
      .rsp_valid(slice_rsp_valid[s]),
      .rsp_record(slice_rsp_record[s]),
      .res_bus(slice_result[s]),
      .sts_result_waiting(slice_waiting_raw[s]),
      .sts_idle_request(slice_idle_raw[s]),
      .sts_busy(slice_busy[s]),
      .scan_en(scan_en),
      .scan_in(scan_in[SLICE_SCAN_CHAINS * s +: SLICE_SCAN_CHAINS]),
      .scan_out(scan_out[SLICE_SCAN_CHAINS * s +: SLICE_SCAN_CHAINS])
    );
  end

  // top-level chains are stitched at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-SLICES*SLICE_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:SLICES * SLICE_SCAN_CHAINS];
  assign scan_out[TOP_SCAN_CHAINS-1:SLICES * SLICE_SCAN_CHAINS] = '0;

  // result bus: pair 3 starts it, W2 and W1 are its only registers
  logic [RESULT_BITS-1:0] bus_after3;
  logic [RESULT_BITS-1:0] bus_after2;
  logic [RESULT_BITS-1:0] bus_west2;
  logic [RESULT_BITS-1:0] bus_after1;
  logic [RESULT_BITS-1:0] bus_west1;

  inr_res_gate u_gate3 (
    .clk(clk),
    .rst_n(east2_rst_n),
    .bus_in('0),
    .north_result(slice_result[3]),
    .south_result(slice_result[7]),
    .stop(slice_stop[3]),
    .north_free(slice_free[3]),
    .south_free(slice_free[7]),
    .bus_out(bus_after3)
  );

  inr_res_gate u_gate2 (
    .clk(clk),
    .rst_n(east2_rst_n),
    .bus_in(bus_after3),
    .north_result(slice_result[2]),
    .south_result(slice_result[6]),
    .stop(slice_stop[2]),
    .north_free(slice_free[2]),
    .south_free(slice_free[6]),
    .bus_out(bus_after2)
  );

  inr_res_gate u_gate1 (
    .clk(clk),
    .rst_n(east1_rst_n),
    .bus_in(bus_west2),
    .north_result(slice_result[1]),
    .south_result(slice_result[5]),
    .stop(slice_stop[1]),
    .north_free(slice_free[1]),
    .south_free(slice_free[5]),
    .bus_out(bus_after1)
  );

  inr_res_gate u_gate0 (
    .clk(clk),
    .rst_n(pair0_rst_n),
    .bus_in(bus_west1),
    .north_result(slice_result[0]),
    .south_result(slice_result[4]),
    .stop(slice_stop[0]),
    .north_free(slice_free[0]),
    .south_free(slice_free[4]),
    .bus_out(bus_at_head)
  );

  // channel west, pair 0 straight to the head
  logic [3:0] west2_rsp_valid;
  logic [31:0] west2_rsp_record [4];
  logic [3:0] west2_waiting;
  logic [3:0] west2_idle;
  logic [5:0] west1_rsp_valid;
  logic [31:0] west1_rsp_record [6];
  logic [5:0] west1_waiting;
  logic [5:0] west1_idle;

  inr_station_west #(.CHANNELS(4)) u_west2 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(east2_rst_n),
    .result_in(bus_after2),
    .result_out(bus_west2),
    .rsp_valid_in({slice_rsp_valid[7], slice_rsp_valid[3], slice_rsp_valid[6], slice_rsp_valid[2]}),
    .rsp_record_in('{slice_rsp_record[2], slice_rsp_record[6], slice_rsp_record[3], slice_rsp_record[7]}),
    .rsp_valid_out(west2_rsp_valid),
    .rsp_record_out(west2_rsp_record),
    .sts_result_waiting_in({slice_waiting_raw[7], slice_waiting_raw[3], slice_waiting_raw[6], slice_waiting_raw[2]}),
    .sts_idle_request_in({slice_idle_raw[7], slice_idle_raw[3], slice_idle_raw[6], slice_idle_raw[2]}),
    .sts_result_waiting_out(west2_waiting),
    .sts_idle_request_out(west2_idle)
  );

  inr_station_west #(.CHANNELS(6)) u_west1 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(east1_rst_n),
    .result_in(bus_after1),
    .result_out(bus_west1),
    .rsp_valid_in({west2_rsp_valid, slice_rsp_valid[5], slice_rsp_valid[1]}),
    .rsp_record_in('{slice_rsp_record[1], slice_rsp_record[5], west2_rsp_record[0], west2_rsp_record[1], west2_rsp_record[2], west2_rsp_record[3]}),
    .rsp_valid_out(west1_rsp_valid),
    .rsp_record_out(west1_rsp_record),
    .sts_result_waiting_in({west2_waiting, slice_waiting_raw[5], slice_waiting_raw[1]}),
    .sts_idle_request_in({west2_idle, slice_idle_raw[5], slice_idle_raw[1]}),
    .sts_result_waiting_out(west1_waiting),
    .sts_idle_request_out(west1_idle)
  );

  // channel order at the head: W1 holds slices 1, 5, 2, 6, 3, 7
  localparam int WEST1_CHANNEL [SLICES] = '{0, 0, 2, 4, 0, 1, 3, 5};

  for (genvar s = 0; s < SLICES; s++) begin : g_return
    if ((s % 4) == 0) begin : g_near
      assign arrived_valid[s] = slice_rsp_valid[s];
      assign arrived_record[s] = slice_rsp_record[s];
      assign slice_waiting[s] = slice_waiting_raw[s];
      assign slice_idle_request[s] = slice_idle_raw[s];
    end else begin : g_far
      assign arrived_valid[s] = west1_rsp_valid[WEST1_CHANNEL[s]];
      assign arrived_record[s] = west1_rsp_record[WEST1_CHANNEL[s]];
      assign slice_waiting[s] = west1_waiting[WEST1_CHANNEL[s]];
      assign slice_idle_request[s] = west1_idle[WEST1_CHANNEL[s]];
    end
  end

endmodule
