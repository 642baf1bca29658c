timeunit 1ns;
timeprecision 1ps;

import inr_model_pkg::*;

`include "inr_tb_if.sv"
`include "inr_tb_operation.sv"

class inr_bench;

  // register map
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CTRL = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_TIMEOUT = 12'h00c;
  localparam bit [11:0] ADDRESS_TREE_INDEX = 12'h010;
  localparam bit [11:0] ADDRESS_TREE_LO = 12'h014;
  localparam bit [11:0] ADDRESS_TREE_HI = 12'h018;
  localparam bit [11:0] ADDRESS_TREE_CMD = 12'h01c;
  localparam bit [11:0] ADDRESS_COUNT = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h494e5201;

  // minimum reset lengths: four cycles of the reset's own clock
  real core_reset_min_ns;
  real apb_reset_min_ns;

  // clk edge after the release of rst_n at which both tready rise, counting the first rising
  // edge after the release as 1
  localparam int READY_EDGE = 131;
  localparam int APB_READY_EDGE = 3;
  localparam int APB_FIRST_EDGE = 6;

  // run settings
  string test_name;
  longint unsigned seed;
  longint unsigned random_state;
  real period_ns;
  real apb_period_ns;
  real apb_phase_ns;

  virtual inr_tb_if bus;

  inr_model model;
  longint cycle;

  // random numbers, repeatable from the seed
  function int unsigned next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // errors
  int error_count;
  bit trace;

  function void fail(string text);
    if (error_count < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    error_count++;
  endfunction

  function void collect_model_errors();
    while (model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end
  endfunction

  // core cycle count, incremented at every rising edge

  // ingress drivers
  typedef struct {
    bit [63:0] user;
    bit [255:0] data;
    int tag;
    int expect_kind;
  } beat_t;

  beat_t send_queue[2][$];
  beat_t current[2];
  bit present[2];
  bit generator_on;
  int idle_percent;
  longint accepted_beats[2];
  bit tag_accepted[int];
  int tag_kind[int];
  longint tag_edge[int];
  int next_tag;
  longint last_accept_edge;
  longint stall_cycles[2];
  longint longest_stall;
  int offer_period[2];
  longint ready_low_cycles[2];

  // output sinks
  int result_ready_mode;
  int response_ready_mode;
  int result_burst;
  int response_burst;
  bit result_level;
  bit response_level;
  bit rsp_waiting;
  logic [63:0] rsp_held;
  bit result_waiting;
  logic [255:0] result_held_data;
  logic [63:0] result_held_user;

  // slices of the results taken, in order, while recording
  bit result_order_on;
  int result_slices[$];
  longint result_edges[$];

  // bench view of the engine's counters
  longint count_beats[2];
  longint count_results;
  longint count_kind[8];

  // reset state
  bit core_reset_active;
  longint core_reset_edge;
  longint core_release_edge;
  bit ready_seen;
  longint ready_edge;
  realtime ready_time;
  realtime core_reset_time;
  realtime core_release_time;
  realtime last_rise_time;
  realtime last_pclk_rise_time;
  longint ready_pclk_edge;
  bit first_beat_check[2];

  // beat edge of the last ABORT record of each slot
  longint abort_edge_of[1024];

  // figures
  longint worst_response_latency;
  longint worst_result_latency;
  longint last_record_latency;
  longint last_result_latency;


  task cycle_step();
    beat_t beat;
    // ingress
    for (int port = 0; port < 2; port++) begin
      // with an offer period, no new beat is offered in every cycle that is a multiple of it
      if (!present[port] && !core_reset_active && (offer_period[port] == 0 || cycle % offer_period[port] != 0)
          && (idle_percent == 0 || !chance(idle_percent))) begin
        if (send_queue[port].size() > 0) begin
          current[port] = send_queue[port].pop_front();
          present[port] = 1'b1;
        end else if (generator_on && (overload_on ? overload_beat(port[0], beat) : generate_beat(port[0], beat))) begin
          current[port] = beat;
          present[port] = 1'b1;
        end
      end
    end
    bus.s0_axis_tvalid = present[0];
    bus.s0_axis_tuser = current[0].user;
    bus.s0_axis_tdata = current[0].data;
    bus.s1_axis_tvalid = present[1];
    bus.s1_axis_tuser = current[1].user;
    bus.s1_axis_tdata = current[1].data;

    // egress and response readiness
    bus.m_axis_tready = next_level(result_ready_mode, result_burst, result_level);
    bus.rsp_ready = next_level(response_ready_mode, response_burst, response_level);

    #0.002;
    sample_step();
  endtask

  // 0 always ready, 1 held low, 2 random bursts, long and short, 3 high one cycle in 2 to 5,
  // 4 high one cycle in 3
  function bit next_level(int mode, ref int burst, ref bit level);
    if (mode == 0) begin
      return 1'b1;
    end
    if (mode == 1) begin
      return 1'b0;
    end
    if (mode == 4) begin
      return cycle % 3 == 0;
    end
    if (mode == 3) begin
      if (burst <= 0) begin
        level = !level;
        burst = level ? 1 : random_range(1, 4);
      end
      burst--;
      return level;
    end
    if (burst <= 0) begin
      level = chance(50);
      burst = chance(20) ? random_range(40, 400) : random_range(1, 8);
    end
    burst--;
    return level;
  endfunction

  task sample_step();
    longint edge_next;
    bit ready[2];
    int kind;
    edge_next = cycle + 1;
    ready[0] = bus.s0_axis_tready;
    ready[1] = bus.s1_axis_tready;
    if (overload_watch_on) begin
      overload_egress_sample(bus.m_axis_tvalid === 1'b1, edge_next);
    end

    // response port
    if (core_reset_active || !bus.rst_n) begin
      if (bus.rsp_valid !== 1'b0) begin
        fail($sformatf("rsp_valid high %0.3f ns after rst_n fell", $realtime - core_reset_time));
      end
      rsp_waiting = 1'b0;
    end else if (bus.rsp_valid === 1'b1) begin
      if (rsp_waiting && bus.rsp_data !== rsp_held) begin
        fail($sformatf("rsp_data changed from %h to %h while waiting for rsp_ready", rsp_held,
                       bus.rsp_data));
      end
      if (bus.rsp_data[2:0] == 3'd0) begin
        fail($sformatf("rsp_data %h has an empty first record", bus.rsp_data));
      end
      if (bus.rsp_ready) begin
        take_record(bus.rsp_data[31:0], edge_next);
        take_record(bus.rsp_data[63:32], edge_next);
        rsp_waiting = 1'b0;
      end else begin
        rsp_waiting = 1'b1;
        rsp_held = bus.rsp_data;
      end
    end else begin
      if (rsp_waiting) begin
        fail("rsp_valid dropped before rsp_ready");
      end
      if (bus.rsp_valid !== 1'b0) begin
        fail("rsp_valid unknown");
      end
      rsp_waiting = 1'b0;
    end

    // egress, ahead of the ingress: a beat taken at the result's edge meets the slot released
    if (core_reset_active || !bus.rst_n) begin
      if (bus.m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid high %0.3f ns after rst_n fell", $realtime - core_reset_time));
      end
      result_waiting = 1'b0;
    end else if (bus.m_axis_tvalid === 1'b1) begin
      if (result_waiting && (bus.m_axis_tdata !== result_held_data || bus.m_axis_tuser !== result_held_user)) begin
        fail("m_axis data changed while waiting for m_axis_tready");
      end
      if (bus.m_axis_tready) begin
        take_result(bus.m_axis_tuser, bus.m_axis_tdata, edge_next);
        result_waiting = 1'b0;
      end else begin
        result_waiting = 1'b1;
        result_held_data = bus.m_axis_tdata;
        result_held_user = bus.m_axis_tuser;
      end
    end else begin
      if (result_waiting) begin
        fail("m_axis_tvalid dropped before m_axis_tready");
      end
      if (bus.m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid unknown");
      end
      result_waiting = 1'b0;
    end

    // tready low through the reset and the sweep, then high on both ports from the same edge
    if (core_reset_active || !bus.rst_n) begin
      if (ready[0] !== 1'b0 || ready[1] !== 1'b0) begin
        fail($sformatf("tready high %0.3f ns after rst_n fell", $realtime - core_reset_time));
      end
    end else if (!ready_seen) begin
      if (ready[0] === 1'b1 || ready[1] === 1'b1) begin
        ready_seen = 1'b1;
        ready_edge = cycle;
        ready_time = $realtime;
        ready_pclk_edge = last_pclk_rise_time > last_rise_time ? pclk_count - 1 : pclk_count;
        if (cycle - core_release_edge != READY_EDGE || ready[0] !== 1'b1 || ready[1] !== 1'b1) begin
          fail($sformatf("tready %0d%0d from clk edge %0d after rst_n rose, expected both from edge %0d",
                         ready[0], ready[1], cycle - core_release_edge, READY_EDGE));
        end
      end else if (cycle - core_release_edge > READY_EDGE + 8) begin
        fail($sformatf("tready still low %0d edges after rst_n rose", cycle - core_release_edge));
        ready_seen = 1'b1;
        ready_edge = cycle;
      end
    end

    // ingress, port 0 first
    for (int port = 0; port < 2; port++) begin
      if (ready[port] !== 1'b1 && !core_reset_active && bus.rst_n) begin
        ready_low_cycles[port]++;
      end
      if (present[port] && ready[port] !== 1'b1 && !core_reset_active) begin
        stall_cycles[port]++;
        if (trace) begin
          $display("%0d: port %0d stalled", edge_next, port);
        end
      end
      if (present[port] && ready[port] === 1'b1) begin
        present[port] = 1'b0;
        if (core_reset_active) begin
          continue;
        end
        if (replay_tree[current[port].user[7:0]]) begin
          replay_accept(port[0], current[port].user, edge_next);
          kind = current[port].expect_kind;
        end else begin
          kind = model.contribute(port[0], current[port].user, current[port].data, edge_next);
        end
        if (held_watch_on) begin
          held_beat_taken(current[port].user);
        end
        if (trace) begin
          $display("%0d: port %0d tuser %h, expect %s", edge_next, port, current[port].user, kind_name(kind));
        end
        if (current[port].expect_kind >= 0 && current[port].expect_kind != kind) begin
          fail($sformatf("case expected %s for port %0d tuser %h, model gives %s",
                         kind_name(current[port].expect_kind), port, current[port].user,
                         kind_name(kind)));
        end
        if (first_beat_check[port]) begin
          first_beat_check[port] = 1'b0;
          if (edge_next - core_release_edge != READY_EDGE + 1) begin
            fail($sformatf("port %0d took its first beat at clk edge %0d after rst_n rose, expected %0d",
                           port, edge_next - core_release_edge, READY_EDGE + 1));
          end
        end
        accepted_beats[port]++;
        count_beats[port]++;
        tag_accepted[current[port].tag] = 1'b1;
        tag_kind[current[port].tag] = kind;
        tag_edge[current[port].tag] = edge_next;
        traffic_accepted(current[port].tag);
        if (overload_on) begin
          overload_accepted(current[port].tag, kind, edge_next);
        end
        if (edge_next - last_accept_edge > longest_stall) begin
          longest_stall = edge_next - last_accept_edge;
        end
        last_accept_edge = edge_next;
      end
    end

    if (cycle % 64 == 0) begin
      model.check_overdue(cycle);
    end
    collect_model_errors();
  endtask

  function void take_record(bit [31:0] record, longint beat_edge);
    longint latency;
    if (record[2:0] == 3'd0) begin
      return;
    end
    count_kind[record[2:0]]++;
    if (trace) begin
      $display("%0d: record %s port %0d tree %0d seq %0d child %0d", beat_edge, kind_name(int'(record[2:0])),
               record[3], record[11:4], record[31:16], record[15:12]);
    end
    if (record[2:0] == 3'(KIND_ABORT)) begin
      abort_edge_of[slot_index(record[11:4], record[31:16])] = beat_edge;
    end
    if (overload_watch_on) begin
      overload_record(record, beat_edge);
    end
    if (replay_tree[record[11:4]]) begin
      replay_record(record, beat_edge);
      return;
    end
    latency = model.record_seen(record, beat_edge);
    if (latency > last_record_latency) begin
      last_record_latency = latency;
    end
    if (latency > worst_response_latency) begin
      worst_response_latency = latency;
    end
  endfunction

  function void take_result(bit [63:0] user, bit [255:0] data, longint beat_edge);
    longint latency;
    count_results++;
    if (trace) begin
      $display("%0d: result tuser %h", beat_edge, user);
    end
    latency = model.result_seen(user, data, beat_edge);
    if (latency > last_result_latency) begin
      last_result_latency = latency;
    end
    if (latency > worst_result_latency) begin
      worst_result_latency = latency;
    end
    traffic_result(user);
    if (held_watch_on) begin
      held_result_left(user, latency, beat_edge);
    end
    if (overload_watch_on) begin
      overload_result_left(user, beat_edge);
    end
    if (result_order_on) begin
      result_slices.push_back(int'(slot_index(user[7:0], user[31:16]) & 10'd7));
      result_edges.push_back(beat_edge);
    end
  endfunction

  // directed beats
  function int queue_beat(bit port, bit [7:0] tree, bit [7:0] epoch, bit [15:0] seq,
                                    bit [3:0] child, bit [255:0] data, int expect_kind);
    beat_t beat;
    beat.user = ingress_user(tree, epoch, seq, child);
    beat.data = data;
    beat.tag = next_tag;
    beat.expect_kind = expect_kind;
    next_tag++;
    send_queue[port].push_back(beat);
    return beat.tag;
  endfunction

  task wait_tag(int tag);
    int waited;
    waited = 0;
    while (!tag_accepted.exists(tag)) begin
      @(posedge bus.clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("beat %0d never accepted", tag));
        return;
      end
    end
  endtask

  task send(bit port, bit [7:0] tree, bit [7:0] epoch, bit [15:0] seq, bit [3:0] child,
                      bit [255:0] data, int expect_kind);
    int tag;
    tag = queue_beat(port, tree, epoch, seq, child, data, expect_kind);
    wait_tag(tag);
  endtask

  task wait_cycles(int count);
    repeat (count) @(posedge bus.clk);
  endtask

  function bit ports_idle();
    return !present[0] && !present[1] && send_queue[0].size() == 0 && send_queue[1].size() == 0;
  endfunction

  // wait until every expected record and result has arrived
  task wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!(ports_idle() && model.outstanding() == 0 && !rsp_waiting && !result_waiting)) begin
      @(posedge bus.clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("engine not quiet after %0d cycles: %0d records and results outstanding",
                       limit, model.outstanding()));
        model.report_missing(6);
        collect_model_errors();
        model.records.delete();
        model.results.delete();
        model.record_count = 0;
        return;
      end
    end
    wait_cycles(8);
  endtask

  // random data of a type
  function bit [31:0] random_float(int fraction_bits);
    bit [31:0] value;
    int exponent;
    int roll;
    roll = random_range(0, 99);
    if (roll < 2) begin
      exponent = chance(50) ? 0 : 255;
    end else if (roll < 5) begin
      exponent = random_range(0, 254);
    end else begin
      exponent = random_range(122, 132);
    end
    value = (32'(next_random()) & ((32'd1 << fraction_bits) - 1)) | (32'(exponent) << fraction_bits);
    if (chance(50)) begin
      value = value | (32'd1 << (fraction_bits + 8));
    end
    return value;
  endfunction

  function bit [255:0] random_data(int dtype);
    bit [255:0] data;
    bit [31:0] low;
    bit [31:0] high;
    for (int lane = 0; lane < 8; lane++) begin
      if (dtype == TYPE_FP32) begin
        data[32*lane +: 32] = random_float(23);
      end else if (dtype == TYPE_BF16) begin
        low = random_float(7);
        high = random_float(7);
        data[32*lane +: 32] = {high[15:0], low[15:0]};
      end else begin
        data[32*lane +: 32] = next_random();
      end
    end
    return data;
  endfunction

  `include "inr_tb_apb.sv"
  `include "inr_tb_traffic.sv"
  `include "inr_tb_tests.sv"
  `include "inr_tb_contention.sv"
  `include "inr_tb_table_cases.sv"
  `include "inr_tb_load_cases.sv"
  `include "inr_tb_egress_cases.sv"

  // resets
  task drop_traffic();
    present[0] = 1'b0;
    present[1] = 1'b0;
    send_queue[0].delete();
    send_queue[1].delete();
    generator_on = 1'b0;
    first_beat_check[0] = 1'b0;
    first_beat_check[1] = 1'b0;
    traffic_clear();
    replay_clear();
    held_watch_on = 1'b0;
    overload_clear();
  endtask

  task assert_core_reset();
    bus.rst_n = 1'b0;
    core_reset_time = $realtime;
    if (trace) begin
      $display("%0d: rst_n falls", cycle);
    end
    core_reset_active = 1'b1;
    core_reset_edge = cycle;
    drop_traffic();
    model.reset();
    claims_clear();
    for (int kind = 0; kind < 8; kind++) begin
      count_kind[kind] = 0;
    end
    count_beats[0] = 0;
    count_beats[1] = 0;
    count_results = 0;
  endtask

  // the release keeps 5 ps clear of a rising clk edge, so that the edge that first samples it
  // high is known
  task release_core_reset();
    while ($realtime - last_rise_time < 0.005 || last_rise_time + period_ns - $realtime < 0.005) begin
      #0.001;
    end
    bus.rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_edge = cycle;
    core_release_time = $realtime;
    ready_seen = 1'b0;
  endtask

  task core_reset(real length_ns);
    #(next_random() % 1000 * 0.001);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  // wait until the control port answers without error
  task wait_core_ready();
    bit [31:0] data;
    bit error;
    bit done;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, data, error, done);
      tries++;
      if (tries > 200) begin
        fail("core never became ready");
        return;
      end
    end while (error || !done || !data[0]);
  endtask

  task power_on_reset();
    bus.presetn = 1'b0;
    assert_core_reset();
    #(apb_reset_min_ns + 5.0 * apb_period_ns * (next_random() % 100) / 100.0);
    release_apb_reset();
    #(next_random() % 20000 * 0.001);
    release_core_reset();
    wait_core_ready();
  endtask

  // settings of the run
  task configure();
    bus.rst_n = 1'b0;
    bus.presetn = 1'b0;
    bus.psel = 1'b0;
    bus.penable = 1'b0;
    bus.pwrite = 1'b0;
    bus.paddr = '0;
    bus.pwdata = '0;
    bus.scan_en = 1'b0;
    bus.scan_in = '0;
    bus.s0_axis_tvalid = 1'b0;
    bus.s1_axis_tvalid = 1'b0;
    bus.s0_axis_tdata = '0;
    bus.s1_axis_tdata = '0;
    bus.s0_axis_tuser = '0;
    bus.s1_axis_tuser = '0;
    bus.m_axis_tready = 1'b0;
    bus.rsp_ready = 1'b0;
    cycle = 0;
    error_count = 0;
    present[0] = 1'b0;
    present[1] = 1'b0;
    generator_on = 1'b0;
    idle_percent = 0;
    next_tag = 1;
    accepted_beats[0] = 0;
    accepted_beats[1] = 0;
    stall_cycles[0] = 0;
    stall_cycles[1] = 0;
    offer_period[0] = 0;
    offer_period[1] = 0;
    ready_low_cycles[0] = 0;
    ready_low_cycles[1] = 0;
    count_beats[0] = 0;
    count_beats[1] = 0;
    count_results = 0;
    for (int kind = 0; kind < 8; kind++) begin
      count_kind[kind] = 0;
    end
    result_ready_mode = 0;
    response_ready_mode = 0;
    result_burst = 0;
    response_burst = 0;
    result_level = 1'b1;
    response_level = 1'b1;
    rsp_waiting = 1'b0;
    result_waiting = 1'b0;
    rsp_held = '0;
    result_held_data = '0;
    result_held_user = '0;
    core_reset_active = 1'b1;
    core_reset_edge = 0;
    core_release_edge = 0;
    ready_seen = 1'b0;
    ready_edge = 0;
    ready_time = 0;
    ready_pclk_edge = 0;
    first_beat_check[0] = 1'b0;
    first_beat_check[1] = 1'b0;
    last_rise_time = 0;
    last_pclk_rise_time = 0;
    last_accept_edge = 0;
    longest_stall = 0;
    worst_response_latency = 0;
    worst_result_latency = 0;
    last_record_latency = 0;
    last_result_latency = 0;
    result_order_on = 1'b0;
    result_slices.delete();
    result_edges.delete();
    traffic_clear();
    traffic_closing = 1'b0;
    overload_clear();
    model = new();
    claims_clear();

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd20261223;
      for (int i = 0; i < test_name.len(); i++) begin
        seed = seed * 31 + 64'(test_name.getc(i));
      end
    end
    random_state = seed ^ 64'h9e3779b97f4a7c15;
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(next_random());

    // pclk at 10 ns within half a percent, at a random phase
    apb_period_ns = 10.0 * (1.0 + (real'(random_range(0, 1000)) - 500.0) / 100000.0);
    apb_phase_ns = real'(random_range(0, 9999)) / 1000.0;
    core_reset_min_ns = 4.0 * period_ns;
    apb_reset_min_ns = 4.0 * apb_period_ns;
    $display("test %s seed %0d clk %0.3f ns pclk %0.4f ns", test_name, seed, period_ns, apb_period_ns);
  endtask

  task run();

    fork
      forever begin
        @(posedge bus.clk);
        cycle++;
        last_rise_time = $realtime;
      end
      // every rising edge is announced at the falling edge before it
      forever begin
        @(negedge bus.clk);
        cycle_step();
      end
      forever begin
        @(posedge bus.pclk);
        pclk_count++;
        last_pclk_rise_time = $realtime;
      end
      forever begin
        @(negedge bus.pclk);
        #0.002;
        check_apb_outputs();
      end
      begin
        // watchdog
        #(period_ns * (test_name == "timeout_limit" ? 1200000.0 : 400000.0));
        $display("BENCH FAIL watchdog: run did not finish");
        $finish;
      end
    join_none

    apb_checks = test_name == "apb" || test_name == "resets";
    for (int which = 0; which < 4; which++) begin
      apb_fault_count[which] = 0;
    end
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "rate": test_rate();
      "idempotency": test_idempotency();
      "review": test_review();
      "abort": begin
        test_abort();
        test_busy_scans();
      end
      "backpressure": test_backpressure();
      "apb": test_apb();
      "resets": test_resets();
      "arith": test_arith();
      "contention": test_contention();
      "repairs": test_repairs();
      "timeout_limit": test_timeout_limit();
      "rate_windows": test_rate_windows();
      "egress_overload": test_egress_overload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  task finish_run();
    if (generator_on) begin
      stop_traffic();
    end
    result_ready_mode = 0;
    response_ready_mode = 0;
    wait_quiet(20000);
    model.report_missing(10);
    collect_model_errors();
    if (model.ambiguous != 0) begin
      fail($sformatf("%0d cases had no single outcome", model.ambiguous));
    end
    $display("beats %0d %0d results %0d records ack %0d dup %0d late %0d busy %0d epoch %0d tree %0d abort %0d",
             count_beats[0], count_beats[1], count_results, count_kind[1], count_kind[2],
             count_kind[3], count_kind[4], count_kind[5], count_kind[6], count_kind[7]);
    for (int which = 0; which < 4; which++) begin
      if (apb_fault_count[which] > 1) begin
        $display("control port fault %0d seen %0d times", which, apb_fault_count[which]);
      end
    end
    if (error_count != 0) begin
      $display("BENCH FAIL %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask


  function new(virtual inr_tb_if bus);
    this.bus = bus;
  endfunction

endclass

module inr_tb;

  inr_tb_if bus ();

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic s0_axis_tvalid;
  logic s0_axis_tready;
  logic [255:0] s0_axis_tdata;
  logic [63:0] s0_axis_tuser;
  logic s1_axis_tvalid;
  logic s1_axis_tready;
  logic [255:0] s1_axis_tdata;
  logic [63:0] s1_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [63:0] m_axis_tuser;
  logic rsp_valid;
  logic rsp_ready;
  logic [63:0] rsp_data;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // inputs are copied by a timed process: the simulator left continuous
  // copies from the interface out of its run-time schedule once the design
  // was flattened
  always @(bus.rst_n or bus.presetn or bus.s0_axis_tvalid or bus.s0_axis_tdata or bus.s0_axis_tuser or bus.s1_axis_tvalid or bus.s1_axis_tdata or bus.s1_axis_tuser or bus.m_axis_tready or bus.rsp_ready or bus.psel or bus.penable or bus.pwrite or bus.paddr or bus.pwdata or bus.scan_en or bus.scan_in) begin
    #0;
    rst_n = bus.rst_n;
    presetn = bus.presetn;
    s0_axis_tvalid = bus.s0_axis_tvalid;
    s0_axis_tdata = bus.s0_axis_tdata;
    s0_axis_tuser = bus.s0_axis_tuser;
    s1_axis_tvalid = bus.s1_axis_tvalid;
    s1_axis_tdata = bus.s1_axis_tdata;
    s1_axis_tuser = bus.s1_axis_tuser;
    m_axis_tready = bus.m_axis_tready;
    rsp_ready = bus.rsp_ready;
    psel = bus.psel;
    penable = bus.penable;
    pwrite = bus.pwrite;
    paddr = bus.paddr;
    pwdata = bus.pwdata;
    scan_en = bus.scan_en;
    scan_in = bus.scan_in;
  end

  inr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s0_axis_tvalid(s0_axis_tvalid),
    .s0_axis_tready(s0_axis_tready),
    .s0_axis_tdata(s0_axis_tdata),
    .s0_axis_tuser(s0_axis_tuser),
    .s1_axis_tvalid(s1_axis_tvalid),
    .s1_axis_tready(s1_axis_tready),
    .s1_axis_tdata(s1_axis_tdata),
    .s1_axis_tuser(s1_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // outputs reach the interface 1 ps after each falling edge and the bench samples them at 2 ps.
  // the copy is timed, not continuous, because the simulator does not converge when the design's
  // combinational logic writes an interface member
  always @(negedge clk or negedge pclk) begin
    #0.001;
    bus.s0_axis_tready = s0_axis_tready;
    bus.s1_axis_tready = s1_axis_tready;
    bus.m_axis_tvalid = m_axis_tvalid;
    bus.m_axis_tdata = m_axis_tdata;
    bus.m_axis_tuser = m_axis_tuser;
    bus.rsp_valid = rsp_valid;
    bus.rsp_data = rsp_data;
    bus.prdata = prdata;
    bus.pready = pready;
    bus.pslverr = pslverr;
    bus.scan_out = scan_out;
  end

  // clocks are made here, not in the class, so that the clock gates see plain variables
  inr_bench bench;

  // both clocks from one process, with pclk edges kept 3 ps clear of clk edges: the simulator
  // can lose a clk edge that wakes 1 ps after a pclk edge in another process
  task automatic make_clocks();
    realtime next_clk;
    realtime next_pclk;
    next_clk = bench.period_ns / 2.0;
    next_pclk = bench.apb_phase_ns + bench.apb_period_ns / 2.0;
    forever begin
      if (next_pclk > next_clk - 0.003 && next_pclk < next_clk + 0.003) begin
        next_pclk = next_clk + 0.003;
      end
      if (next_clk <= next_pclk) begin
        #(next_clk - $realtime);
        clk = ~clk;
        next_clk = next_clk + bench.period_ns / 2.0;
      end else begin
        #(next_pclk - $realtime);
        pclk = ~pclk;
        next_pclk = next_pclk + bench.apb_period_ns / 2.0;
      end
    end
  endtask

  // the design's assertions hold from the first core reset on; from a
  // random start state they would fire before the distributed reset has
  // reached them
  initial begin
    $assertoff(0, dut);
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    $asserton(0, dut);
  end

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    bench = new(bus);
    bench.configure();
    fork
      make_clocks();
    join_none
    bench.run();
  end

  always @(clk) begin
    bus.clk = clk;
  end

  always @(pclk) begin
    bus.pclk = pclk;
  end

endmodule
