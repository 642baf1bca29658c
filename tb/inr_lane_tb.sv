module inr_lane_tb;

  localparam int DEPTH = 32768;

  logic clk;
  logic valid = 1'b0;
  logic [1:0] op = '0;
  logic [1:0] dtype = '0;
  logic first = 1'b0;
  logic [31:0] acc = '0;
  logic [31:0] val = '0;
  logic [31:0] result;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  inr_lane dut (
    .clk(clk),
    .scan_en(1'b0),
    .valid(valid),
    .op(op),
    .dtype(dtype),
    .first(first),
    .acc(acc),
    .val(val),
    .result(result)
  );

  // {control, acc, val, expected}, control = {3'b0, first, dtype, op}
  logic [103:0] vectors [DEPTH];
  int count;
  int checked;
  int errors;
  string path;

  function automatic logic is_end(logic [7:0] control);
    return control == 8'hff;
  endfunction

  task automatic check(int index);
    logic [31:0] expected;
    expected = vectors[index][31:0];
    checked++;
    if (result !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("mismatch vector %0d: control %02h acc %08h val %08h expected %08h got %08h",
                 index, vectors[index][103:96], vectors[index][95:64], vectors[index][63:32], expected, result);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lane_vectors.hex";
    end
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);

    count = 0;
    while (count < DEPTH && !is_end(vectors[count][103:96])) begin
      count++;
    end

    // inputs change on the falling edge, one vector a cycle
    for (int cycle = 0; cycle < count + 2; cycle++) begin
      @(negedge clk);
      if (cycle >= 2) begin
        check(cycle - 2);
      end
      if (cycle < count) begin
        valid = 1'b1;
        op = vectors[cycle][97:96];
        dtype = vectors[cycle][99:98];
        first = vectors[cycle][100];
        acc = vectors[cycle][95:64];
        val = vectors[cycle][63:32];
      end else begin
        valid = 1'b0;
      end
    end

    $display("vectors %0d checked %0d errors %0d", count, checked, errors);
    if (count == 0 || count == DEPTH || errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lane bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
