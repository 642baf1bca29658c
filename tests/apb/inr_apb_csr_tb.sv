module inr_apb_csr_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int PCLK_PERIOD = 10000;
  localparam int TRANSFER_LIMIT = 400;
  localparam int TABLE_LATENCY_MAX = 20;
  localparam int TABLE_LATENCY_LONG = 160;
  localparam int REGISTER_WAITS = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_TREE_INDEX = 12'h010;
  localparam logic [11:0] ADDR_TREE_LO = 12'h014;
  localparam logic [11:0] ADDR_TREE_HI = 12'h018;
  localparam logic [11:0] ADDR_TREE_CMD = 12'h01C;
  localparam logic [11:0] ADDR_COUNT = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h494E_5201;

  // clocks and resets
  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn_raw = 1'b1;
  logic rst_n_raw = 1'b1;
  logic presetn;
  logic rst_n;
  int unsigned seed = 1;
  int sweep_cycles = 128;
  int clk_period = 833;
  int errors = 0;
  logic corrupt_table_read = 1'b0;

  // apb bus
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // crossing
  logic core_ready_cross;
  logic request;
  logic request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;

  // core side
  logic core_ready;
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

  inr_reset_sync u_preset_sync (
    .clk(pclk),
    .async_rst_n(presetn_raw),
    .sync_rst_n(presetn)
  );

  inr_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n_raw),
    .sync_rst_n(rst_n)
  );

  inr_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_ready_async(core_ready_cross),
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
    .rst_n(rst_n),
    .scan_en(1'b0),
    .request_async(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .core_ready(core_ready),
    .core_ready_out(core_ready_cross),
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

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endtask

  // clocks with a random phase
  initial begin
    int unsigned pclk_phase;
    int unsigned clk_phase;
    $timeformat(-9, 3, " ns", 14);
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    if ($value$plusargs("sweep=%d", sweep_cycles)) begin
    end
    if ($value$plusargs("clk_period=%d", clk_period)) begin
    end
    corrupt_table_read = $test$plusargs("corrupt_table_read");
    pclk_phase = $urandom_range(PCLK_PERIOD - 1, 1);
    clk_phase = $urandom_range(clk_period - 1, 1);
    $display("seed %0d, clk period %0d ps, pclk phase %0d ps, clk phase %0d ps, sweep %0d cycles", seed,
             clk_period, pclk_phase, clk_phase, sweep_cycles);
    fork
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2);
          pclk = 1'b0;
          #(PCLK_PERIOD / 2);
        end
      end
      begin
        #(clk_phase);
        forever begin
          clk = 1'b1;
          #(clk_period - clk_period / 2);
          clk = 1'b0;
          #(clk_period / 2);
        end
      end
    join_none
  end

  // stand-in tree-table sweep
  int sweep_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      sweep_count <= 0;
    end else if (!core_ready) begin
      sweep_count <= sweep_count + 1;
      if (sweep_count >= sweep_cycles - 1) begin
        core_ready <= 1'b1;
      end
    end
  end

  // stand-in table side
  logic [63:0] table_entry [256];
  logic table_busy;
  int table_wait;

  function automatic logic commit_allowed(input logic [63:0] old_entry, input logic [63:0] new_entry);
    logic [15:0] distance;
    distance = new_entry[52:37] - old_entry[52:37];
    if (!old_entry[0] || old_entry[12:5] == new_entry[12:5]) begin
      return 1'b1;
    end
    return !distance[15] && distance >= 16'd8;
  endfunction

  always @(posedge clk) begin
    table_done <= 1'b0;
    table_error <= 1'b0;
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_wait <= 0;
      for (int i = 0; i < 256; i++) begin
        table_entry[i] = '0;
      end
    end else if (table_busy) begin
      if (table_wait > 1) begin
        table_wait <= table_wait - 1;
      end else begin
        table_busy <= 1'b0;
        table_done <= 1'b1;
        if (table_write) begin
          if (commit_allowed(table_entry[table_tree], table_wdata)) begin
            table_entry[table_tree] = table_wdata;
          end else begin
            table_error <= 1'b1;
          end
        end else begin
          table_rdata <= table_entry[table_tree] ^ {63'd0, corrupt_table_read};
        end
      end
    end else if (table_request && !table_done) begin
      table_busy <= 1'b1;
      // one access in four waits long, as a read behind busy lookups or a commit behind updates
      table_wait <= ($urandom_range(3, 0) == 0) ? $urandom_range(TABLE_LATENCY_LONG, 1)
                                                : $urandom_range(TABLE_LATENCY_MAX, 1);
    end
  end

  // stand-in event sources and their expected counts
  logic count_enable = 1'b0;
  logic [31:0] expect_count [8];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        expect_count[i] = '0;
      end
    end else begin
      expect_count[0] += 32'(count_beat[0]);
      expect_count[1] += 32'(count_beat[1]);
      expect_count[2] += 32'(count_result);
      for (int r = 0; r < 2; r++) begin
        if (count_record_valid[r]) begin
          case (count_record_kind[r])
            3'd1: expect_count[3] += 1;
            3'd2: expect_count[4] += 1;
            3'd3: expect_count[5] += 1;
            3'd4, 3'd5, 3'd6: expect_count[6] += 1;
            3'd7: expect_count[7] += 1;
            default: begin
            end
          endcase
        end
      end
    end
    if (count_enable) begin
      count_beat <= 2'($urandom);
      count_result <= 1'($urandom);
      count_record_valid <= 2'($urandom);
      count_record_kind[0] <= 3'($urandom);
      count_record_kind[1] <= 3'($urandom);
    end else begin
      count_beat <= '0;
      count_result <= 1'b0;
      count_record_valid <= '0;
      count_record_kind[0] <= '0;
      count_record_kind[1] <= '0;
    end
  end

  // crossing monitors
  logic request_held;
  logic response_held;

  assign request_held = request || u_csr.request;
  assign response_held = acknowledge || u_apb.acknowledge;

  logic previous_request = 1'b0;
  logic [44:0] previous_payload = '0;
  logic previous_acknowledge = 1'b0;
  logic [32:0] previous_response = '0;
  logic previous_table_request = 1'b0;
  logic [72:0] previous_table_payload = '0;
  logic acknowledge_rose = 1'b0;
  logic acknowledged_request = 1'b0;

  always @(negedge clk) begin
    // held while either side may still sample it
    if (request_held && previous_request && {request_write, request_addr, request_wdata} != previous_payload) begin
      fail("request payload changed while request was up");
    end
    if (response_held && previous_acknowledge && {response_error, response_rdata} != previous_response) begin
      fail("response changed while acknowledge was up");
    end
    if (table_request && previous_table_request && {table_write, table_tree, table_wdata} != previous_table_payload) begin
      fail("table request payload changed while table_request was up");
    end
    if (acknowledge) begin
      acknowledge_rose = 1'b1;
    end
    if (acknowledge && !previous_acknowledge && acknowledged_request) begin
      fail("second acknowledge for one request");
    end
    if (acknowledge) begin
      acknowledged_request = 1'b1;
    end
    if (!request || !rst_n) begin
      acknowledged_request = 1'b0;
    end
    previous_request = request_held;
    previous_payload = {request_write, request_addr, request_wdata};
    previous_acknowledge = response_held;
    previous_response = {response_error, response_rdata};
    previous_table_request = table_request;
    previous_table_payload = {table_write, table_tree, table_wdata};
  end

  // events that the reset tests must reach
  int seen_abandoned = 0;
  int seen_overtaken = 0;
  int seen_reset_error = 0;
  int seen_reset_answered = 0;
  int seen_bus_abort = 0;

  always @(posedge clk) begin
    if (rst_n && u_csr.state == u_csr.STATE_TABLE && !u_csr.abandoned && !request) begin
      seen_abandoned++;
    end
    if (rst_n && u_csr.table_finish && u_csr.abandoned && request) begin
      seen_overtaken++;
    end
  end

  // pready must be low whenever presetn is low
  always @(negedge clk) begin
    #1;
    if (!presetn_raw && pready) begin
      fail("pready high while presetn low");
    end
  end

  // apb master
  logic [31:0] last_rdata;
  logic last_error;
  int last_waits;
  logic last_aborted;
  longint last_complete_time;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    last_aborted = 1'b0;
    last_waits = 0;
    last_rdata = '0;
    last_error = 1'b0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn_raw || !presetn) begin
        last_aborted = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      last_waits++;
      if (last_waits > TRANSFER_LIMIT) begin
        fail($sformatf("transfer to 0x%03h did not complete", address));
        break;
      end
    end
    last_rdata = prdata;
    last_error = pslverr;
    last_complete_time = $time;
    @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic check_waits(input logic [11:0] address, input string name);
    if (address != ADDR_TREE_CMD && 6 * clk_period < PCLK_PERIOD && last_waits > REGISTER_WAITS) begin
      fail($sformatf("%s took %0d wait cycles", name, last_waits));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    apb_transfer(1'b0, address, '0);
    check_waits(address, name);
    if (last_aborted || last_error || last_rdata != expected) begin
      fail($sformatf("%s read 0x%08h error %0d aborted %0d, expected 0x%08h", name, last_rdata, last_error,
                     last_aborted, expected));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error,
                              input string name);
    apb_transfer(1'b1, address, data);
    check_waits(address, name);
    if (last_aborted || last_error != error) begin
      fail($sformatf("%s write 0x%08h gave error %0d, expected %0d", name, data, last_error, error));
    end
  endtask

  // register model
  logic expect_enable;
  logic [15:0] expect_timeout;
  logic [7:0] expect_index;
  logic [31:0] expect_low;
  logic [31:0] expect_high;
  logic expect_pending;

  task automatic model_reset();
    expect_enable = 1'b0;
    expect_timeout = '0;
    expect_index = '0;
    expect_low = '0;
    expect_high = '0;
    expect_pending = 1'b0;
  endtask

  function automatic logic [31:0] model_value(input logic [11:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return {31'd0, expect_enable};
      ADDR_STATUS: return {30'd0, expect_pending, 1'b1};
      ADDR_TIMEOUT: return {16'd0, expect_timeout};
      ADDR_TREE_INDEX: return {24'd0, expect_index};
      ADDR_TREE_LO: return expect_low;
      ADDR_TREE_HI: return expect_high;
      default: return '0;
    endcase
  endfunction

  function automatic logic model_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDR_CTRL: expect_enable = data[0];
      ADDR_TIMEOUT: expect_timeout = data[15:0];
      ADDR_TREE_INDEX: expect_index = data[7:0];
      ADDR_TREE_LO: begin
        expect_low = data;
        expect_pending = 1'b1;
      end
      ADDR_TREE_HI: begin
        expect_high = data;
        expect_pending = 1'b1;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic check_registers(input string when);
    read_expect(ADDR_ID, ID_VALUE, {when, " ID"});
    read_expect(ADDR_CTRL, model_value(ADDR_CTRL), {when, " CTRL"});
    read_expect(ADDR_STATUS, model_value(ADDR_STATUS), {when, " STATUS"});
    read_expect(ADDR_TIMEOUT, model_value(ADDR_TIMEOUT), {when, " TIMEOUT"});
    read_expect(ADDR_TREE_INDEX, model_value(ADDR_TREE_INDEX), {when, " TREE_INDEX"});
    read_expect(ADDR_TREE_LO, model_value(ADDR_TREE_LO), {when, " TREE_LO"});
    read_expect(ADDR_TREE_HI, model_value(ADDR_TREE_HI), {when, " TREE_HI"});
    if (scanner_enable != expect_enable || timeout != expect_timeout) begin
      fail({when, " scanner_enable or timeout output differs from its register"});
    end
  endtask

  task automatic check_counters(input string when);
    count_enable = 1'b0;
    repeat (8) @(posedge clk);
    @(posedge pclk);
    for (int i = 0; i < 8; i++) begin
      read_expect(ADDR_COUNT + 12'(4 * i), expect_count[i], $sformatf("%s COUNT %0d", when, i));
    end
  endtask

  // wait for the edge on which the synchronized presetn rises, then start a transfer on it
  task automatic wait_preset_release();
    int cycles = 0;
    forever begin
      @(negedge pclk);
      if (!presetn && u_preset_sync.stage1) begin
        break;
      end
      cycles++;
      if (cycles > 100) begin
        fail("presetn release not seen");
        break;
      end
    end
    @(posedge pclk);
  endtask

  // the same for the synchronized core-ready flag on the bus side
  task automatic wait_core_ready_edge();
    int cycles = 0;
    while (u_apb.core_ready && cycles < 20) begin
      @(negedge pclk);
      cycles++;
    end
    cycles = 0;
    forever begin
      @(negedge pclk);
      if (!u_apb.core_ready && u_apb.u_core_ready_sync.stage1) begin
        break;
      end
      cycles++;
      if (cycles > 1000) begin
        fail("core ready not seen");
        break;
      end
    end
    @(posedge pclk);
  endtask

  task automatic random_state();
    logic [31:0] value;
    logic [11:0] address;
    for (int i = 0; i < 3; i++) begin
      case ($urandom_range(4, 0))
        0: address = ADDR_CTRL;
        1: address = ADDR_TIMEOUT;
        2: address = ADDR_TREE_INDEX;
        3: address = ADDR_TREE_LO;
        default: address = ADDR_TREE_HI;
      endcase
      value = $urandom;
      write_expect(address, value, 1'b0, "random state");
      void'(model_write(address, value));
    end
  endtask

  // entry builder: valid, op, dtype, epoch, child set, parent, mark, window
  function automatic logic [63:0] tree_word(input logic [7:0] epoch, input logic [15:0] mark);
    logic [63:0] word;
    word = '0;
    word[0] = 1'b1;
    word[2:1] = 2'd0;
    word[4:3] = 2'd0;
    word[12:5] = epoch;
    word[28:13] = 16'h000F;
    word[36:29] = 8'd3;
    word[52:37] = mark;
    word[60:53] = 8'd0;
    return word;
  endfunction

  task automatic stage_and_commit(input logic [7:0] tree, input logic [63:0] word, input logic error,
                                  input string name);
    write_expect(ADDR_TREE_INDEX, {24'd0, tree}, 1'b0, name);
    void'(model_write(ADDR_TREE_INDEX, {24'd0, tree}));
    write_expect(ADDR_TREE_LO, word[31:0], 1'b0, name);
    void'(model_write(ADDR_TREE_LO, word[31:0]));
    write_expect(ADDR_TREE_HI, word[63:32], 1'b0, name);
    void'(model_write(ADDR_TREE_HI, word[63:32]));
    read_expect(ADDR_STATUS, 32'd3, {name, " STATUS before commit"});
    write_expect(ADDR_TREE_CMD, 32'd1, error, {name, " commit"});
    if (!error) begin
      expect_pending = 1'b0;
    end
    read_expect(ADDR_STATUS, {30'd0, expect_pending, 1'b1}, {name, " STATUS after commit"});
  endtask

  // directed tests
  task automatic test_reset_values();
    model_reset();
    check_registers("reset");
    check_counters("reset");
  endtask

  task automatic test_read_write();
    logic [11:0] address [5];
    logic [31:0] value;
    address = '{ADDR_CTRL, ADDR_TIMEOUT, ADDR_TREE_INDEX, ADDR_TREE_LO, ADDR_TREE_HI};
    for (int pass = 0; pass < 4; pass++) begin
      for (int i = 0; i < 5; i++) begin
        value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
        write_expect(address[i], value, 1'b0, "read/write");
        void'(model_write(address[i], value));
        idle($urandom_range(2, 0));
      end
      check_registers($sformatf("read/write pass %0d", pass));
    end
  endtask

  task automatic test_staging();
    logic [63:0] word;
    word = tree_word(8'h11, 16'h0100);
    stage_and_commit(8'd42, word, 1'b0, "staging");
    if (table_entry[42] != word) begin
      fail($sformatf("committed entry 0x%016h, expected 0x%016h", table_entry[42], word));
    end

    // a read through TREE_CMD replaces the staged halves
    write_expect(ADDR_TREE_LO, 32'hDEAD_BEEF, 1'b0, "staging");
    void'(model_write(ADDR_TREE_LO, 32'hDEAD_BEEF));
    write_expect(ADDR_TREE_HI, 32'hCAFE_F00D, 1'b0, "staging");
    void'(model_write(ADDR_TREE_HI, 32'hCAFE_F00D));
    if (table_entry[42] != word) begin
      fail("table entry changed before a commit");
    end
    write_expect(ADDR_TREE_CMD, 32'd2, 1'b0, "staging read");
    expect_low = word[31:0];
    expect_high = word[63:32];
    expect_pending = 1'b0;
    check_registers("staging read");

    // a second tree leaves the first alone
    stage_and_commit(8'd255, tree_word(8'h22, 16'h0200), 1'b0, "staging tree 255");
    if (table_entry[42] != word) begin
      fail("commit to tree 255 changed tree 42");
    end
  endtask

  task automatic test_refused_commit();
    logic [63:0] old_word;
    old_word = table_entry[42];
    stage_and_commit(8'd42, tree_word(8'h12, 16'h0103), 1'b1, "refused commit");
    if (table_entry[42] != old_word) begin
      fail("refused commit changed the table");
    end
    write_expect(ADDR_TREE_CMD, 32'd2, 1'b0, "refused commit read back");
    expect_low = old_word[31:0];
    expect_high = old_word[63:32];
    expect_pending = 1'b0;
    check_registers("refused commit");
    stage_and_commit(8'd42, tree_word(8'h12, 16'h0108), 1'b0, "epoch commit");
    if (table_entry[42] != tree_word(8'h12, 16'h0108)) begin
      fail("accepted epoch commit not in the table");
    end
  endtask

  task automatic test_undefined();
    logic [11:0] unlisted [8];
    unlisted = '{12'h020, 12'h03C, 12'h060, 12'h100, 12'hFFC, 12'h002, 12'h041, 12'h7FC};
    for (int i = 0; i < 8; i++) begin
      apb_transfer(1'b0, unlisted[i], '0);
      if (!last_error) begin
        fail($sformatf("read of unlisted 0x%03h gave no error", unlisted[i]));
      end
      write_expect(unlisted[i], $urandom, 1'b1, $sformatf("unlisted 0x%03h", unlisted[i]));
    end

    // read-only and write-only registers
    write_expect(ADDR_ID, 32'h0, 1'b1, "ID");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "STATUS");
    for (int i = 0; i < 8; i++) begin
      write_expect(ADDR_COUNT + 12'(4 * i), 32'h1234_5678, 1'b1, $sformatf("COUNT %0d", i));
    end
    apb_transfer(1'b0, ADDR_TREE_CMD, '0);
    if (!last_error) begin
      fail("read of TREE_CMD gave no error");
    end
    write_expect(ADDR_TREE_CMD, 32'd0, 1'b1, "TREE_CMD 0");
    write_expect(ADDR_TREE_CMD, 32'd3, 1'b1, "TREE_CMD 3");
    write_expect(ADDR_TREE_CMD, 32'h8000_0001, 1'b1, "TREE_CMD 0x80000001");
    check_registers("after refused accesses");
    check_counters("after refused accesses");
  endtask

  task automatic test_counters();
    for (int pass = 0; pass < 3; pass++) begin
      count_enable = 1'b1;
      repeat ($urandom_range(3000, 500)) @(posedge clk);
      check_counters($sformatf("counters pass %0d", pass));
    end

    // counting while the counters are read
    count_enable = 1'b1;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] earlier;
      earlier = expect_count[i];
      apb_transfer(1'b0, ADDR_COUNT + 12'(4 * i), '0);
      if (last_error || last_rdata < earlier || last_rdata > expect_count[i]) begin
        fail($sformatf("live COUNT %0d read 0x%08h outside 0x%08h..0x%08h", i, last_rdata, earlier,
                       expect_count[i]));
      end
    end
    check_counters("live counters");

    // wrap at 2^32
    @(negedge clk);
    force u_csr.count[0] = 32'hFFFF_FFF0;
    force u_csr.count[1] = 32'hFFFF_FFF0;
    force u_csr.count[2] = 32'hFFFF_FFF0;
    force u_csr.count[3] = 32'hFFFF_FFF0;
    force u_csr.count[4] = 32'hFFFF_FFF0;
    force u_csr.count[5] = 32'hFFFF_FFF0;
    force u_csr.count[6] = 32'hFFFF_FFF0;
    force u_csr.count[7] = 32'hFFFF_FFF0;
    @(negedge clk);
    release u_csr.count[0];
    release u_csr.count[1];
    release u_csr.count[2];
    release u_csr.count[3];
    release u_csr.count[4];
    release u_csr.count[5];
    release u_csr.count[6];
    release u_csr.count[7];
    for (int i = 0; i < 8; i++) begin
      expect_count[i] = 32'hFFFF_FFF0;
    end
    count_enable = 1'b1;
    repeat (400) @(posedge clk);
    check_counters("wrapped counters");
    for (int i = 0; i < 8; i++) begin
      if (expect_count[i] >= 32'hFFFF_FFF0) begin
        fail($sformatf("COUNT %0d did not wrap in the test", i));
      end
    end
  endtask

  task automatic test_back_to_back();
    logic [11:0] address;
    logic [31:0] value;
    logic write;
    logic valid;
    for (int i = 0; i < 400; i++) begin
      case ($urandom_range(9, 0))
        0: address = ADDR_ID;
        1: address = ADDR_CTRL;
        2: address = ADDR_STATUS;
        3: address = ADDR_TIMEOUT;
        4: address = ADDR_TREE_INDEX;
        5: address = ADDR_TREE_LO;
        6: address = ADDR_TREE_HI;
        7: address = 12'h0FC;
        default: address = ADDR_CTRL + 12'(4 * $urandom_range(5, 0));
      endcase
      write = 1'($urandom);
      value = $urandom;
      apb_transfer(write, address, value);
      if (write) begin
        valid = model_write(address, value);
        if (last_aborted || last_error == valid) begin
          fail($sformatf("back-to-back write 0x%03h error %0d", address, last_error));
        end
      end else begin
        valid = address != 12'h0FC;
        if (last_aborted || last_error == valid || (valid && last_rdata != model_value(address))) begin
          fail($sformatf("back-to-back read 0x%03h gave 0x%08h error %0d, expected 0x%08h", address,
                         last_rdata, last_error, model_value(address)));
        end
      end
      if (i >= 200) begin
        idle($urandom_range(3, 0));
      end
    end
    check_registers("back-to-back");
  endtask

  // core reset alone while the bus is idle, then accesses through the sweep
  task automatic test_core_not_ready();
    int refused;
    idle(2);
    #($urandom_range(PCLK_PERIOD - 1, 0));
    #0.5;
    rst_n_raw = 1'b0;
    #(clk_period);
    rst_n_raw = 1'b1;
    model_reset();

    // first pclk cycle after the synchronized core reset is released
    @(posedge rst_n);
    @(posedge pclk);
    apb_transfer(1'b0, ADDR_ID, '0);
    if (!last_error || last_waits > 4) begin
      fail($sformatf("access just after core reset: error %0d waits %0d", last_error, last_waits));
    end

    // every access before core ready completes at once with an error
    refused = 0;
    forever begin
      apb_transfer(1'b1, ADDR_CTRL, 32'd1);
      if (!last_error) begin
        void'(model_write(ADDR_CTRL, 32'd1));
        break;
      end
      refused++;
      if (last_waits != 0) begin
        fail($sformatf("access during sweep waited %0d cycles", last_waits));
      end
      if (refused > 1000) begin
        fail("core never ready");
        break;
      end
    end
    if (sweep_cycles >= 128 && refused < 3) begin
      fail($sformatf("only %0d accesses refused during the sweep", refused));
    end
    check_registers("after sweep");

    // first cycle after core ready
    idle(1);
    #0.5;
    rst_n_raw = 1'b0;
    #(clk_period);
    rst_n_raw = 1'b1;
    model_reset();
    wait_core_ready_edge();
    read_expect(ADDR_ID, ID_VALUE, "first access after core ready");
    check_registers("after core reset");
  endtask

  task automatic prepare_transfer(input int kind, output logic write, output logic [11:0] address,
                                  output logic [31:0] data, output logic error);
    error = kind == 2 && !commit_allowed(table_entry[expect_index], {expect_high, expect_low});
    case (kind)
      0: begin
        write = 1'b1;
        address = ADDR_TREE_LO;
        data = $urandom;
      end
      1: begin
        write = 1'b0;
        address = ADDR_TIMEOUT;
        data = '0;
      end
      2: begin
        write = 1'b1;
        address = ADDR_TREE_CMD;
        data = 32'd1;
      end
      default: begin
        write = 1'b1;
        address = ADDR_TREE_CMD;
        data = 32'd2;
      end
    endcase
  endtask

  // bus reset alone at a given time into a transfer
  task automatic test_preset_in_transfer(input int kind, input int offset);
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [7:0] tree;
    logic error;

    random_state();
    tree = expect_index;
    old_low = expect_low;
    old_high = expect_high;
    old_entry = table_entry[tree];
    new_entry = {expect_high, expect_low};
    prepare_transfer(kind, write, address, data, error);
    count_enable = 1'b1;
    fork
      apb_transfer(write, address, data);
      begin
        #(offset);
        #0.5;
        presetn_raw = 1'b0;
        #(PCLK_PERIOD);
        presetn_raw = 1'b1;
      end
    join
    if (!last_aborted && last_error != error) begin
      fail($sformatf("kind %0d offset %0d: transfer before the bus reset gave error %0d", kind, offset,
                     last_error));
    end
    if (last_aborted) begin
      seen_bus_abort++;
    end

    // first cycle after the bus reset
    wait_preset_release();
    apb_transfer(1'b0, ADDR_ID, '0);
    if (last_error || last_rdata != ID_VALUE) begin
      fail($sformatf("kind %0d offset %0d: first access after bus reset gave 0x%08h error %0d", kind,
                     offset, last_rdata, last_error));
    end

    // the interrupted access took effect or it did not
    case (kind)
      0: begin
        apb_transfer(1'b0, ADDR_TREE_LO, '0);
        if (last_rdata != old_low && last_rdata != data) begin
          fail($sformatf("kind 0 offset %0d: TREE_LO 0x%08h", offset, last_rdata));
        end
        if (last_rdata == data) begin
          void'(model_write(ADDR_TREE_LO, data));
        end
      end
      2: begin
        if (table_entry[tree] != old_entry && (error || table_entry[tree] != new_entry)) begin
          fail($sformatf("kind 2 offset %0d: table entry 0x%016h", offset, table_entry[tree]));
        end
        apb_transfer(1'b0, ADDR_STATUS, '0);
        expect_pending = last_rdata[1];
      end
      3: begin
        apb_transfer(1'b0, ADDR_TREE_LO, '0);
        data = last_rdata;
        apb_transfer(1'b0, ADDR_TREE_HI, '0);
        if ({last_rdata, data} != {old_high, old_low} && {last_rdata, data} != old_entry) begin
          fail($sformatf("kind 3 offset %0d: staged entry 0x%08h%08h", offset, last_rdata, data));
        end
        expect_low = data;
        expect_high = last_rdata;
        apb_transfer(1'b0, ADDR_STATUS, '0);
        expect_pending = last_rdata[1];
      end
      default: begin
      end
    endcase
    check_registers($sformatf("kind %0d offset %0d after bus reset", kind, offset));
  endtask

  // core reset, alone or with the bus reset, at a given time into a transfer
  task automatic test_core_reset_in_transfer(input int kind, input int offset, input logic both);
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic acknowledged_before;
    logic error;
    longint reset_time;

    random_state();
    prepare_transfer(kind, write, address, data, error);
    expected = model_value(address);
    count_enable = 1'b1;
    acknowledge_rose = 1'b0;
    acknowledged_before = 1'b0;
    reset_time = 0;
    fork
      apb_transfer(write, address, data);
      begin
        #(offset);
        #0.5;
        acknowledged_before = acknowledge_rose || acknowledge;
        reset_time = $time;
        rst_n_raw = 1'b0;
        if (both) begin
          presetn_raw = 1'b0;
        end
        fork
          begin
            #(clk_period);
            rst_n_raw = 1'b1;
          end
          if (both) begin
            #(PCLK_PERIOD);
            presetn_raw = 1'b1;
          end
        join
      end
    join
    model_reset();

    if (both) begin
      if (!last_aborted && reset_time < last_complete_time) begin
        fail($sformatf("kind %0d offset %0d: transfer not ended by the bus reset", kind, offset));
      end
      wait_preset_release();
    end else begin
      if (last_aborted) begin
        fail($sformatf("kind %0d offset %0d: transfer aborted", kind, offset));
      end
      if (reset_time < last_complete_time && !acknowledged_before && !last_error) begin
        fail($sformatf("kind %0d offset %0d: core reset before acknowledge, but no error", kind, offset));
      end
      if (reset_time < last_complete_time) begin
        if (last_error) begin
          seen_reset_error++;
        end else begin
          seen_reset_answered++;
        end
      end
      if (reset_time > last_complete_time && last_error != error) begin
        fail($sformatf("kind %0d offset %0d: transfer before the core reset gave error %0d", kind, offset,
                       last_error));
      end
      if (!write && !last_error && last_rdata != expected) begin
        fail($sformatf("kind %0d offset %0d: read 0x%08h, expected 0x%08h", kind, offset, last_rdata,
                       expected));
      end
    end

    // first cycle after core ready
    wait_core_ready_edge();
    read_expect(ADDR_ID, ID_VALUE, $sformatf("kind %0d offset %0d first access after core reset", kind,
                                             offset));
    check_registers($sformatf("kind %0d offset %0d after core reset", kind, offset));
    for (int i = 0; i < 256; i++) begin
      if (table_entry[i] != '0) begin
        fail("table not cleared by core reset");
        break;
      end
    end
  endtask

  // global time limit
  initial begin
    #(64'd20_000_000_000);
    fail("simulation time limit");
    $display("BENCH FAIL (%0d errors)", errors);
    $fatal(1);
  end

  initial begin
    int transfer_span;
    count_beat = '0;
    count_result = 1'b0;
    count_record_valid = '0;
    count_record_kind[0] = '0;
    count_record_kind[1] = '0;

    // both resets asserted at power-up, then the bus out of reset first
    #1;
    presetn_raw = 1'b0;
    rst_n_raw = 1'b0;
    // reset edges sit half a picosecond off every clock edge
    #(5 * PCLK_PERIOD + $urandom_range(PCLK_PERIOD, 0));
    #0.5;
    presetn_raw = 1'b1;
    wait_preset_release();
    apb_transfer(1'b0, ADDR_ID, '0);
    if (!last_error || last_waits > 2) begin
      fail($sformatf("access while core in reset: error %0d waits %0d", last_error, last_waits));
    end
    idle(3);
    #($urandom_range(PCLK_PERIOD, 0));
    #0.5;
    rst_n_raw = 1'b1;
    wait_core_ready_edge();
    read_expect(ADDR_ID, ID_VALUE, "first access after core ready");

    $display("%t reset values", $time);
    test_reset_values();
    $display("%t read and write", $time);
    test_read_write();
    $display("%t staging and commit", $time);
    test_staging();
    $display("%t refused commit", $time);
    test_refused_commit();
    $display("%t unlisted addresses", $time);
    test_undefined();
    $display("%t counters", $time);
    test_counters();
    $display("%t back-to-back", $time);
    test_back_to_back();
    $display("%t core not ready", $time);
    test_core_not_ready();

    // resets at every clk cycle of a transfer
    transfer_span = (12 * PCLK_PERIOD > 40 * clk_period) ? 12 * PCLK_PERIOD : 40 * clk_period;
    $display("%t bus reset within transfers", $time);
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < transfer_span; offset += clk_period) begin
        test_preset_in_transfer(kind, offset + $urandom_range(clk_period - 1, 0));
      end
    end
    $display("%t core reset within transfers", $time);
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < transfer_span; offset += clk_period) begin
        test_core_reset_in_transfer(kind, offset + $urandom_range(clk_period - 1, 0), 1'b0);
      end
    end
    $display("%t both resets within transfers", $time);
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < transfer_span; offset += 4 * clk_period) begin
        test_core_reset_in_transfer(kind, offset + $urandom_range(clk_period - 1, 0), 1'b1);
      end
    end
    check_counters("end");
    $display("bus resets that cut a transfer: %0d, table accesses finished after a bus reset: %0d",
             seen_bus_abort, seen_abandoned);
    $display("table accesses that finished after the next request had arrived: %0d", seen_overtaken);
    $display("core resets under a request: %0d answered with an error, %0d answered before the reset",
             seen_reset_error, seen_reset_answered);
    if (seen_bus_abort == 0 || seen_abandoned == 0 || seen_overtaken == 0 || seen_reset_error == 0
        || seen_reset_answered == 0) begin
      fail("a reset case was not reached");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
