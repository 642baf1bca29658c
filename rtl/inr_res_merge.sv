module inr_res_merge
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // result bus as it reaches the head
  input  logic [RESULT_BITS-1:0] result_in,
  input  logic [2:0] pair_waiting,
  output logic [3:0] pair_stop,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [63:0] m_axis_tuser,
  output logic count_result,

  // slot releases
  output logic release_push,
  output logic [2:0] release_slice,
  output logic [6:0] release_slot,
  input  logic [3:0] release_space,

  // register access to the table
  input  logic table_request,
  input  logic table_write,
  input  logic [7:0] table_tree,
  input  logic [63:0] table_wdata,
  output logic table_done,
  output logic table_error,
  output logic [63:0] table_rdata,

  output logic read_request,
  output logic [7:0] read_tree,
  input  logic read_done,
  input  logic [63:0] read_entry,

  // writes to both table copies
  output logic write_valid,
  output logic [7:0] write_tree,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  localparam int EGRESS_DEPTH = 8;
  // results that can still reach the head after the stop is raised
  localparam int EGRESS_IN_FLIGHT = 5;
  // releases that can still be pushed after the stop is raised
  localparam int RELEASE_IN_FLIGHT = 7;
  localparam int FORCE_AFTER = 16;
  localparam int COMMIT_PATIENCE = 16;

  result_bus_t arriving;

  assign arriving = result_bus_t'(result_in);

  // egress fifo
  typedef struct packed {
    logic [1:0] dtype;
    logic [1:0] op;
    logic [7:0] parent;
    logic [15:0] seq;
    logic [7:0] epoch;
    logic [7:0] tree;
    logic [255:0] data;
  } egress_entry_t;

  egress_entry_t egress [EGRESS_DEPTH];
  logic [2:0] egress_read;
  logic [2:0] egress_write;
  logic [3:0] egress_count;
  logic egress_pop;
  logic output_load;
  egress_entry_t incoming;
  egress_entry_t leaving;

  always_comb begin
    incoming.dtype = arriving.dtype;
    incoming.op = arriving.op;
    incoming.parent = arriving.parent;
    incoming.seq = arriving.seq;
    incoming.epoch = arriving.epoch;
    incoming.tree = arriving.tree;
    incoming.data = arriving.data;
  end

  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign egress_pop = output_load && (egress_count != 4'd0);
  assign leaving = egress[egress_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_read <= '0;
      egress_write <= '0;
      egress_count <= '0;
    end else begin
      if (arriving.valid) begin
        egress_write <= egress_write + 3'd1;
      end
      if (egress_pop) begin
        egress_read <= egress_read + 3'd1;
      end
      egress_count <= egress_count + 4'(arriving.valid) - 4'(egress_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (arriving.valid) begin
      egress[egress_write] <= incoming;
    end
  end

  egress_kept : assert property (@(posedge clk) disable iff (!rst_n) !(arriving.valid && !egress_pop && (egress_count == 4'(EGRESS_DEPTH))))
    else $error("egress fifo overflow");

  // output register
  egress_user_t user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= (egress_count != 4'd0);
    end
  end

  always_comb begin
    user.reserved = '0;
    user.dtype = leaving.dtype;
    user.op = leaving.op;
    user.parent = leaving.parent;
    user.seq = leaving.seq;
    user.epoch = leaving.epoch;
    user.tree = leaving.tree;
  end

  always_ff @(posedge clk) begin
    if (egress_pop) begin
      m_axis_tdata <= leaving.data;
      m_axis_tuser <= user;
    end
  end

  assign count_result = m_axis_tvalid && m_axis_tready;

  // flop copy of valid, epoch, mark and window of every tree
  logic [TREES-1:0] copy_valid;
  logic [7:0] copy_epoch [TREES];
  logic [15:0] copy_mark [TREES];
  logic [7:0] copy_window [TREES];
  logic copy_write;
  logic copy_write_full;
  logic [7:0] copy_tree;
  logic copy_new_valid;
  logic [7:0] copy_new_epoch;
  logic [15:0] copy_new_mark;
  logic [7:0] copy_new_window;
  logic [7:0] copy_read_tree;
  logic copy_read_valid;
  logic [7:0] copy_read_epoch;
  logic [15:0] copy_read_mark;
  logic [7:0] copy_read_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= '0;
    end else if (copy_write && copy_write_full) begin
      copy_valid[copy_tree] <= copy_new_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_write) begin
      copy_mark[copy_tree] <= copy_new_mark;
      copy_window[copy_tree] <= copy_new_window;
      if (copy_write_full) begin
        copy_epoch[copy_tree] <= copy_new_epoch;
      end
    end
  end

  assign copy_read_valid = copy_valid[copy_read_tree];
  assign copy_read_epoch = copy_epoch[copy_read_tree];
  assign copy_read_mark = copy_mark[copy_read_tree];
  assign copy_read_window = copy_window[copy_read_tree];

  // mark update, stage 0: read the copy and place the sequence
  logic update0_valid;
  logic [7:0] update0_tree;
  logic [7:0] update0_epoch;
  logic [15:0] update0_seq;
  logic [2:0] update0_slice;
  logic [6:0] update0_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update0_valid <= 1'b0;
    end else begin
      update0_valid <= arriving.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving.valid) begin
      update0_tree <= arriving.tree;
      update0_epoch <= arriving.epoch;
      update0_seq <= arriving.seq;
      update0_slice <= arriving.slice;
      update0_slot <= arriving.slot;
    end
  end

  logic [15:0] distance;
  logic behind;
  logic beyond;
  logic epoch_match;

  assign distance = update0_seq - copy_read_mark;
  assign behind = (distance == 16'd0) || distance[15];
  assign beyond = !behind && (distance > 16'd16);
  assign epoch_match = copy_read_valid && (copy_read_epoch == update0_epoch);

  // mark update, stage 1: set the window bit and advance the mark
  logic update1_valid;
  logic [7:0] update1_tree;
  logic [2:0] update1_slice;
  logic [6:0] update1_slot;
  logic update1_match;
  logic update1_behind;
  logic update1_beyond;
  logic [4:0] update1_distance;
  logic [15:0] update1_mark;
  logic [7:0] update1_window;

  logic apply;
  logic [7:0] window_set;
  logic [3:0] advance;
  logic [7:0] new_window;
  logic [15:0] new_mark;

  assign apply = update1_valid && update1_match && !update1_behind && !update1_beyond && (update1_distance <= 5'(WINDOW));

  always_comb begin
    window_set = update1_window;
    if (apply) begin
      window_set[3'(update1_distance - 5'd1)] = 1'b1;
    end
    advance = 4'd0;
    for (int i = 0; i < WINDOW; i++) begin
      if (window_set[i] && (advance == 4'(i))) begin
        advance = 4'(i + 1);
      end
    end
    new_window = window_set >> advance;
    new_mark = update1_mark + 16'(advance);
  end

  // a result of the tree in stage 1 is not yet in the copy: take stage 1's
  // outcome and measure the sequence from the advanced mark
  logic forward;
  logic [5:0] forwarded_distance;

  assign forward = update1_valid && (update1_tree == update0_tree);
  assign forwarded_distance = {1'b0, distance[4:0]} - {2'b00, advance};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update1_valid <= 1'b0;
    end else begin
      update1_valid <= update0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update0_valid) begin
      update1_tree <= update0_tree;
      update1_slice <= update0_slice;
      update1_slot <= update0_slot;
      update1_match <= epoch_match;
      update1_beyond <= beyond;
      if (forward) begin
        update1_mark <= new_mark;
        update1_window <= new_window;
        update1_behind <= behind || (!beyond && (forwarded_distance[5] || (forwarded_distance == 6'd0)));
        update1_distance <= forwarded_distance[4:0];
      end else begin
        update1_mark <= copy_read_mark;
        update1_window <= copy_read_window;
        update1_behind <= behind;
        update1_distance <= distance[4:0];
      end
    end
  end

  // every result releases its slot, dated at the write or the dropped write
  assign release_push = update1_valid;
  assign release_slice = update1_slice;
  assign release_slot = update1_slot;

  // commits: one write of the whole entry, never between the read and the
  // write of a mark update of any tree
  logic served;
  logic commit_ready;
  logic commit_now;
  logic commit_refused;
  logic [4:0] commit_wait;
  logic commit_starved;
  tree_entry_t committed;
  logic [15:0] mark_step;

  // reserved bits are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] wdata_all;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wdata_all = table_wdata;
  assign committed = tree_entry_t'({3'b000, wdata_all[60:0]});
  assign commit_ready = !update0_valid && !update1_valid;
  assign commit_now = table_request && table_write && !served && commit_ready;
  assign mark_step = committed.mark - copy_read_mark;
  assign commit_refused = copy_read_valid && (committed.epoch != copy_read_epoch) && (mark_step[15] || (mark_step < 16'd8));
  assign commit_starved = (commit_wait == 5'(COMMIT_PATIENCE));
  assign copy_read_tree = update0_valid ? update0_tree : table_tree;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_wait <= '0;
    end else if (table_request && table_write && !served && !commit_ready) begin
      if (!commit_starved) begin
        commit_wait <= commit_wait + 5'd1;
      end
    end else begin
      commit_wait <= '0;
    end
  end

  // copy writes
  always_comb begin
    copy_write = 1'b0;
    copy_write_full = 1'b0;
    copy_tree = update1_tree;
    copy_new_valid = committed.valid;
    copy_new_epoch = committed.epoch;
    copy_new_mark = new_mark;
    copy_new_window = new_window;
    if (apply) begin
      copy_write = 1'b1;
    end else if (commit_now && !commit_refused) begin
      copy_write = 1'b1;
      copy_write_full = 1'b1;
      copy_tree = table_tree;
      copy_new_mark = committed.mark;
      copy_new_window = committed.window;
    end
  end

  // table write register, the same word to both copies
  localparam logic [63:0] MARK_MASK = 64'h1FFF_FFE0_0000_0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= copy_write;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_write) begin
      write_tree <= copy_tree;
      if (copy_write_full) begin
        write_data <= committed;
        write_mask <= {64{1'b1}};
      end else begin
        write_data <= {3'b000, new_window, new_mark, 37'd0};
        write_mask <= MARK_MASK;
      end
    end
  end

  // register reads go to port 0's copy
  assign read_request = table_request && !table_write && !served;
  assign read_tree = table_tree;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
      table_done <= 1'b0;
      table_error <= 1'b0;
    end else begin
      table_done <= commit_now || read_done;
      table_error <= commit_now && commit_refused;
      if (!table_request) begin
        served <= 1'b0;
      end else if (commit_now || read_done) begin
        served <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      table_rdata <= read_entry;
    end
  end

  // stop and forced slots
  logic [2:0] result_pair;
  logic [4:0] waited [3];
  logic [2:0] force_slot;
  logic [1:0] force_later;
  logic stop_all;

  assign result_pair[0] = arriving.valid && (arriving.slice[1:0] == 2'd0);
  assign result_pair[1] = arriving.valid && (arriving.slice[1:0] == 2'd1);
  assign result_pair[2] = arriving.valid && (arriving.slice[1:0] == 2'd2);

  for (genvar p = 0; p < 3; p++) begin : g_wait
    logic waiting;

    assign waiting = pair_waiting[p];
    assign force_slot[p] = (waited[p] == 5'(FORCE_AFTER));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waited[p] <= '0;
      end else if (!waiting || result_pair[p] || force_slot[p]) begin
        waited[p] <= '0;
      end else begin
        waited[p] <= waited[p] + 5'd1;
      end
    end
  end

  assign stop_all = (egress_count >= 4'(EGRESS_DEPTH - EGRESS_IN_FLIGHT))
                 || (release_space <= 4'(RELEASE_IN_FLIGHT))
                 || commit_starved;

  // stop timing reaches pair 1 one cycle and pairs 2 and 3 two cycles after
  // pair 0, and the bus comes back the same way, so the stop of pair 1 for
  // a slot at pair 0 goes out two cycles after that of pairs 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_later <= '0;
      pair_stop <= '0;
    end else begin
      force_later <= {force_later[0], force_slot[0]};
      pair_stop[0] <= stop_all;
      pair_stop[1] <= stop_all || force_later[1];
      pair_stop[2] <= stop_all || force_slot[0] || force_slot[1];
      pair_stop[3] <= stop_all || force_slot[0] || force_slot[1] || force_slot[2];
    end
  end

endmodule
