module inr_top_smoke_tb;
  import inr_pkg::*;

  localparam int TREE = 'h2D;
  localparam int EPOCH = 3;
  localparam int FIRST_SEQ = 1000;
  localparam logic [15:0] CHILDREN = 16'h0003;

  int response_limit = 14;
  int result_limit = 17;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // 1.2 GHz core, 100 MHz apb
  always #417 clk = !clk;
  always #5000 pclk = !pclk;

  logic s0_axis_tvalid = 1'b0;
  logic s0_axis_tready;
  logic [255:0] s0_axis_tdata = '0;
  logic [63:0] s0_axis_tuser = '0;
  logic s1_axis_tvalid = 1'b0;
  logic s1_axis_tready;
  logic [255:0] s1_axis_tdata = '0;
  logic [63:0] s1_axis_tuser = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [255:0] m_axis_tdata;
  logic [63:0] m_axis_tuser;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [63:0] rsp_data;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  inr_top dut (.*);

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // apb
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (!pready);
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic error;
    apb_access(1'b1, address, data, unused_data, error);
    if (error) begin
      $display("FAIL apb write 0x%03h answered with pslverr", address);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      $display("FAIL apb read 0x%03h answered with pslverr", address);
      errors++;
    end
  endtask

  // contributions
  int accepted_at [2][logic [31:0]];
  int last_accept;

  function automatic logic [31:0] key(input logic [15:0] seq, input logic [3:0] child);
    return {12'd0, child, seq};
  endfunction

  // a beat is accepted at the edge that sees tvalid and tready; latencies count
  // from the cycle of that edge, so the ingress register is cycle 1
  logic [1:0] accepted;

  always @(posedge clk) begin
    accepted[0] <= s0_axis_tvalid && s0_axis_tready;
    accepted[1] <= s1_axis_tvalid && s1_axis_tready;
    if (s0_axis_tvalid && s0_axis_tready) begin
      accepted_at[0][key(s0_axis_tuser[31:16], s0_axis_tuser[35:32])] = cycle;
      last_accept = cycle;
    end
    if (s1_axis_tvalid && s1_axis_tready) begin
      accepted_at[1][key(s1_axis_tuser[31:16], s1_axis_tuser[35:32])] = cycle;
      last_accept = cycle;
    end
  end

  task automatic send(input int port, input logic [15:0] seq, input logic [3:0] child, input logic [255:0] data);
    ingress_user_t user;
    user = '0;
    user.tree = 8'(TREE);
    user.epoch = 8'(EPOCH);
    user.seq = seq;
    user.child = child;
    @(negedge clk);
    if (port == 0) begin
      s0_axis_tvalid = 1'b1;
      s0_axis_tdata = data;
      s0_axis_tuser = user;
    end else begin
      s1_axis_tvalid = 1'b1;
      s1_axis_tdata = data;
      s1_axis_tuser = user;
    end
    do begin
      @(posedge clk);
      #1;
    end while (!accepted[port]);
    if (port == 0) begin
      s0_axis_tvalid = 1'b0;
    end else begin
      s1_axis_tvalid = 1'b0;
    end
  endtask

  // responses and results
  int response_latency [logic [31:0]];
  rsp_kind_e response_kind [logic [31:0]];
  int result_count = 0;
  int result_latency;
  egress_user_t result_user;
  logic [255:0] result_data;

  task automatic take_record(input rsp_record_t record);
    logic [31:0] tag;
    if (record.kind == RSP_EMPTY) begin
      return;
    end
    tag = {11'd0, record.port, record.child, record.seq};
    if (!accepted_at[record.port].exists(key(record.seq, record.child))) begin
      $display("FAIL record for nothing sent: kind %0d port %0d seq %0d child %0d", record.kind, record.port, record.seq, record.child);
      errors++;
      return;
    end
    response_latency[tag] = cycle - accepted_at[record.port][key(record.seq, record.child)];
    response_kind[tag] = rsp_kind_e'(record.kind);
  endtask

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      take_record(rsp_record_t'(rsp_data[31:0]));
      take_record(rsp_record_t'(rsp_data[63:32]));
    end
    if (m_axis_tvalid && m_axis_tready) begin
      result_count++;
      result_latency = cycle - last_accept;
      result_user = egress_user_t'(m_axis_tuser);
      result_data = m_axis_tdata;
    end
  end

  task automatic wait_response(input int port, input logic [15:0] seq, input logic [3:0] child, output int latency, output rsp_kind_e kind);
    logic [31:0] tag;
    int timeout;
    tag = {11'd0, 1'(port), child, seq};
    timeout = 0;
    while (!response_latency.exists(tag) && timeout < 200) begin
      @(posedge clk);
      timeout++;
    end
    if (!response_latency.exists(tag)) begin
      $display("FAIL no response for port %0d seq %0d child %0d", port, seq, child);
      errors++;
      latency = -1;
      kind = RSP_EMPTY;
    end else begin
      latency = response_latency[tag];
      kind = response_kind[tag];
    end
  endtask

  function automatic logic [255:0] vector(input int base);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = 32'(base + i);
    end
    return value;
  endfunction

  initial begin
    logic [31:0] data;
    logic status_error;
    tree_entry_t entry;
    int worst_response;
    int worst_result;
    int latency;
    rsp_kind_e kind;

    if ($value$plusargs("response_limit=%d", response_limit)) begin
      $display("response limit set to %0d", response_limit);
    end
    if ($value$plusargs("result_limit=%d", result_limit)) begin
      $display("result limit set to %0d", result_limit);
    end

    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // wait for the sweep, as software sees it
    do begin
      apb_access(1'b0, 12'h008, 32'd0, data, status_error);
    end while (status_error || !data[0]);
    $display("core ready at cycle %0d", cycle);

    // program the tree
    entry = '0;
    entry.valid = 1'b1;
    entry.op = OP_SUM;
    entry.dtype = TYPE_INT32;
    entry.epoch = 8'(EPOCH);
    entry.child_set = CHILDREN;
    entry.parent = 8'h5A;
    entry.mark = 16'(FIRST_SEQ - 1);
    entry.window = '0;
    apb_write(12'h010, 32'(TREE));
    apb_write(12'h014, entry[31:0]);
    apb_write(12'h018, entry[63:32]);
    apb_write(12'h01C, 32'd1);

    apb_write(12'h014, 32'd0);
    apb_write(12'h018, 32'd0);
    apb_write(12'h01C, 32'd2);
    apb_read(12'h014, data);
    if (data != entry[31:0]) begin
      $display("FAIL tree read back low word %08h, expected %08h", data, entry[31:0]);
      errors++;
    end
    apb_read(12'h018, data);
    if (data != entry[63:32]) begin
      $display("FAIL tree read back high word %08h, expected %08h", data, entry[63:32]);
      errors++;
    end

    // one operation per slice: child 0 on port 0, then child 1 on port 1
    worst_response = 0;
    worst_result = 0;
    for (int n = 0; n < 8; n++) begin
      logic [15:0] seq;
      logic [9:0] index;
      int expected_results;
      logic [255:0] sum;
      seq = 16'(FIRST_SEQ + n);
      index = slot_hash(8'(TREE), seq);
      expected_results = result_count + 1;

      @(posedge clk);
      send(0, seq, 4'd0, vector(100 * n));
      wait_response(0, seq, 4'd0, latency, kind);
      if (kind != RSP_ACK) begin
        $display("FAIL seq %0d child 0: kind %0d, expected ACK", seq, kind);
        errors++;
      end
      if (latency > worst_response) worst_response = latency;
      $display("slice %0d (pair %0d) seq %0d child 0: response after %0d cycles", index[2:0], index[1:0], seq, latency);

      repeat (4) @(posedge clk);
      send(1, seq, 4'd1, vector(1000));
      wait_response(1, seq, 4'd1, latency, kind);
      if (kind != RSP_ACK) begin
        $display("FAIL seq %0d child 1: kind %0d, expected ACK", seq, kind);
        errors++;
      end
      if (latency > worst_response) worst_response = latency;

      while (result_count < expected_results && cycle - last_accept < 200) begin
        @(posedge clk);
      end
      if (result_count < expected_results) begin
        $display("FAIL seq %0d: no result", seq);
        errors++;
        continue;
      end
      if (result_latency > worst_result) worst_result = result_latency;
      $display("slice %0d (pair %0d) seq %0d child 1: response after %0d, result after %0d cycles",
               index[2:0], index[1:0], seq, latency, result_latency);

      for (int i = 0; i < 8; i++) begin
        sum[32*i +: 32] = 32'(100 * n + i + 1000 + i);
      end
      if (result_data != sum || result_user.tree != 8'(TREE) || result_user.seq != seq
          || result_user.epoch != 8'(EPOCH) || result_user.parent != 8'h5A || result_user.op != OP_SUM
          || result_user.dtype != TYPE_INT32) begin
        $display("FAIL seq %0d: result %h tuser %h", seq, result_data, m_axis_tuser);
        errors++;
      end
    end

    // the mark has moved past every operation, so a retry is late at the head
    repeat (10) @(posedge clk);
    response_latency.delete({11'd0, 1'b0, 4'd0, 16'(FIRST_SEQ + 3)});
    send(0, 16'(FIRST_SEQ + 3), 4'd0, vector(0));
    wait_response(0, 16'(FIRST_SEQ + 3), 4'd0, latency, kind);
    $display("retry of seq %0d: kind %0d after %0d cycles", FIRST_SEQ + 3, kind, latency);
    if (kind != RSP_LATE) begin
      $display("FAIL retry answered with kind %0d, expected LATE", kind);
      errors++;
    end

    $display("worst response latency %0d cycles (limit %0d)", worst_response, response_limit);
    $display("worst result latency %0d cycles (limit %0d)", worst_result, result_limit);
    if (worst_response > response_limit) begin
      $display("FAIL response latency over the limit");
      errors++;
    end
    if (worst_result > result_limit) begin
      $display("FAIL result latency over the limit");
      errors++;
    end

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("SMOKE FAIL (time-out)");
    $finish;
  end

endmodule
