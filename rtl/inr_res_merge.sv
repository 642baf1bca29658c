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
  localparam int RELEASE_IN_FLIGHT = 8;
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
      if (arriving.valid && !egress_pop) begin
        egress_count <= egress_count + 4'd1;
      end else if (egress_pop && !arriving.valid) begin
        egress_count <= egress_count - 4'd1;
      end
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

  // the data loads with every free output register, valid or not, to keep
  // the ready input off the pointer logic
  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= leaving.data;
      m_axis_tuser <= user;
    end
  end

  assign count_result = m_axis_tvalid && m_axis_tready;

  // copy of valid, epoch, mark and window of every tree: the valid bits in
  // flops, the rest in an sram of its own, two trees a word. A tree is live
  // from a commit that enables it until one that changes its epoch and
  // disables it.
  logic [TREES-1:0] copy_valid;
  logic [TREES-1:0] copy_live;
  logic [7:0] copy_read_address;
  logic [7:0] copy_read_tree;
  logic copy_read_valid;
  logic copy_read_live;
  logic [7:0] copy_read_epoch;
  logic [15:0] copy_read_mark;
  logic [7:0] copy_read_window;

  // one read port, addressed from a register: the tree of the result that
  // arrived in the last cycle, else the tree of the register access
  assign copy_read_address = arriving.valid ? arriving.tree : table_tree;

  always_ff @(posedge clk) begin
    copy_read_tree <= copy_read_address;
  end

  assign copy_read_valid = copy_valid[copy_read_tree];
  assign copy_read_live = copy_live[copy_read_tree];

  // mark update, stage 0: read the copy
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

  // mark update, stage 1: set the window bit and advance the mark
  logic update1_valid;
  logic [7:0] update1_tree;
  logic [15:0] update1_before;
  logic [12:0] update1_before_less;
  logic [2:0] update1_slice;
  logic [6:0] update1_slot;
  logic update1_match;
  logic [15:0] update1_mark;
  logic [7:0] update1_window;
  logic update1_near;
  logic update1_far;

  // mark update, stage 2: write the copy and both tables
  logic update2_valid;
  logic update2_apply;
  logic [7:0] update2_tree;
  logic [2:0] update2_slice;
  logic [6:0] update2_slot;
  logic [15:0] update2_mark;
  logic [7:0] update2_window;

  // the read missed the two updates ahead of it; flag those of the same
  // tree, so that stage 1 takes their outcome from stage 2 and the write
  // register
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
      update1_before <= update0_seq - 16'd1;
      update1_before_less <= update0_seq[15:3] - 13'd1 - 13'(update0_seq[2:0] == 3'd0);
      update1_slice <= update0_slice;
      update1_slot <= update0_slot;
      update1_match <= (copy_read_epoch == update0_epoch);
      update1_mark <= copy_read_mark;
      update1_window <= copy_read_window;
      update1_near <= update1_valid && (update1_tree == update0_tree);
      update1_far <= update2_valid && (update2_tree == update0_tree);
    end
  end

  // only the mark and window of the write register are forwarded
  /* verilator lint_off UNUSEDSIGNAL */
  tree_entry_t last_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic use_near;
  logic use_far;
  logic [15:0] base_mark;
  logic [7:0] base_window;
  logic [2:0] offset;
  logic apply;
  logic [7:0] window_set;
  logic [3:0] advance;
  logic [7:0] new_window;
  logic [15:0] new_mark;

  assign last_write = tree_entry_t'(write_data);
  assign use_near = update1_near && update2_apply;
  assign use_far = update1_far && write_valid;

  always_comb begin
    base_mark = update1_mark;
    base_window = update1_window;
    if (use_near) begin
      base_mark = update2_mark;
      base_window = update2_window;
    end else if (use_far) begin
      base_mark = last_write.mark;
      base_window = last_write.window;
    end
  end

  // the sequence must lie 1 to 8 past the mark: sequence - 1 - mark in
  // 0 to 7, tested by comparing the upper bits rather than by a subtraction
  logic in_window;

  assign offset = update1_before[2:0] - base_mark[2:0];
  assign in_window = (update1_before[2:0] >= base_mark[2:0]) ? (update1_before[15:3] == base_mark[15:3]) : (update1_before_less == base_mark[15:3]);
  assign apply = update1_valid && update1_match && in_window;

  // the new mark and window are written and forwarded only when the update
  // applies, so they are formed without waiting for that decision
  always_comb begin
    window_set = base_window;
    window_set[offset] = 1'b1;
    advance = 4'd0;
    for (int i = 0; i < WINDOW; i++) begin
      if (window_set[i] && (advance == 4'(i))) begin
        advance = 4'(i + 1);
      end
    end
    new_window = window_set >> advance;
    new_mark = base_mark + 16'(advance);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update2_valid <= 1'b0;
      update2_apply <= 1'b0;
    end else begin
      update2_valid <= update1_valid;
      update2_apply <= apply;
    end
  end

  always_ff @(posedge clk) begin
    if (update1_valid) begin
      update2_tree <= update1_tree;
      update2_slice <= update1_slice;
      update2_slot <= update1_slot;
      update2_mark <= new_mark;
      update2_window <= new_window;
    end
  end

  // every result releases its slot, dated at the write or the dropped write
  assign release_push = update2_valid;
  assign release_slice = update2_slice;
  assign release_slot = update2_slot;

  // commits: one write of the whole entry, never while a mark update of any
  // tree is between its read and its write
  logic served;
  logic commit_now;
  logic commit_refused;
  logic [1:0] settled;
  logic [4:0] commit_wait;
  logic commit_starved;
  tree_entry_t committed;
  logic commit_read_valid;
  logic commit_read_live;
  logic commit_keep;
  logic [7:0] commit_read_epoch;
  logic [15:0] commit_read_mark;
  logic [15:0] mark_step;
  logic copy_write;

  // reserved bits are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] wdata_all;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wdata_all = table_wdata;
  assign committed = tree_entry_t'({3'b000, wdata_all[60:0]});

  // the epoch rule is checked from a read two cycles old, so a commit
  // waits for three quiet cycles: the request up, no result read and no
  // write of the copy
  always_ff @(posedge clk) begin
    if (!update0_valid) begin
      commit_read_valid <= copy_read_valid;
      commit_read_live <= copy_read_live;
      commit_read_epoch <= copy_read_epoch;
      commit_read_mark <= copy_read_mark;
    end
  end

  // a commit that keeps the epoch of a live tree keeps its mark and window,
  // so that a staged copy read before a completion cannot undo it
  assign commit_keep = commit_read_live && (committed.epoch == commit_read_epoch);

  assign mark_step = committed.mark - commit_read_mark;

  always_ff @(posedge clk) begin
    commit_refused <= commit_read_valid && (committed.epoch != commit_read_epoch) && (mark_step[15] || (mark_step < 16'd8));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
    end else if (!table_request || copy_write || update0_valid) begin
      settled <= '0;
    end else if (settled != 2'd3) begin
      settled <= settled + 2'd1;
    end
  end

  assign commit_now = table_request && table_write && !served && (settled == 2'd3) && !update0_valid;
  assign commit_starved = (commit_wait == 5'(COMMIT_PATIENCE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_wait <= '0;
    end else if (table_request && table_write && !served && !commit_now) begin
      if (!commit_starved) begin
        commit_wait <= commit_wait + 5'd1;
      end
    end else begin
      commit_wait <= '0;
    end
  end

  // copy writes, a refused commit writes nothing
  logic commit_write;
  logic [7:0] copy_new_epoch;
  logic [15:0] copy_new_mark;
  logic [7:0] copy_new_window;

  assign commit_write = commit_now && !commit_refused;
  assign copy_write = update2_apply || commit_write;
  assign copy_new_epoch = committed.epoch;
  assign copy_new_mark = commit_now ? committed.mark : update2_mark;
  assign copy_new_window = commit_now ? committed.window : update2_window;

  for (genvar t = 0; t < TREES; t++) begin : g_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_valid[t] <= 1'b0;
        copy_live[t] <= 1'b0;
      end else if (commit_write && (table_tree == 8'(t))) begin
        copy_valid[t] <= committed.valid;
        copy_live[t] <= committed.valid || commit_keep;
      end
    end
  end

  // an update and a commit never write in one cycle: a commit waits for
  // three cycles without an update in flight
  copy_single_write : assert property (@(posedge clk) disable iff (!rst_n) !(update2_apply && commit_write))
    else $error("copy written by an update and a commit at once");

  logic [7:0] copy_write_tree;
  logic [31:0] copy_write_word;
  logic [31:0] copy_write_fields;
  logic [63:0] copy_write_mask;
  logic [63:0] copy_read_data;

  assign copy_write_tree = commit_write ? table_tree : update2_tree;
  assign copy_write_word = {copy_new_epoch, copy_new_mark, copy_new_window};
  always_comb begin
    if (!commit_write) begin
      copy_write_fields = 32'h00FF_FFFF;
    end else if (commit_keep) begin
      copy_write_fields = 32'hFF00_0000;
    end else begin
      copy_write_fields = 32'hFFFF_FFFF;
    end
  end
  assign copy_write_mask = copy_write_tree[0] ? {copy_write_fields, 32'd0} : {32'd0, copy_write_fields};

  inr_sram_1r1w u_copy (
    .clk(clk),
    .read_enable(1'b1),
    .read_address(copy_read_address[7:1]),
    .read_data(copy_read_data),
    .write_enable(copy_write),
    .write_address(copy_write_tree[7:1]),
    .write_data({copy_write_word, copy_write_word}),
    .write_mask(copy_write_mask)
  );

  // the sram returns the old word for a read and a write of one address at
  // one edge, so the write of that edge is laid over the read
  logic copy_last_valid;
  logic [7:0] copy_last_tree;
  logic [31:0] copy_last_word;
  logic [31:0] copy_last_fields;
  logic [31:0] copy_stored;
  logic [31:0] copy_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_last_valid <= 1'b0;
    end else begin
      copy_last_valid <= copy_write;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_write) begin
      copy_last_tree <= copy_write_tree;
      copy_last_word <= copy_write_word;
      copy_last_fields <= copy_write_fields;
    end
  end

  assign copy_stored = copy_read_tree[0] ? copy_read_data[63:32] : copy_read_data[31:0];
  assign copy_current = (copy_last_valid && (copy_last_tree == copy_read_tree)) ?
                        ((copy_stored & ~copy_last_fields) | (copy_last_word & copy_last_fields)) : copy_stored;
  assign copy_read_epoch = copy_current[31:24];
  assign copy_read_mark = copy_current[23:8];
  assign copy_read_window = copy_current[7:0];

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
      if (commit_now) begin
        write_tree <= table_tree;
        write_data <= committed;
        write_mask <= commit_keep ? ~MARK_MASK : {64{1'b1}};
      end else begin
        write_tree <= update2_tree;
        write_data <= {3'b000, update2_window, update2_mark, 37'd0};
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
