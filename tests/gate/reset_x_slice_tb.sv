module reset_x_slice_tb;
  import inr_pkg::*;

  localparam time CLK_HALF = 416ps;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 1000;
  localparam int SCANNER_CYCLE = 200;

  logic clk = 1'b0;
  logic rst_n;
  bcast_bus_t in0_bus;
  bcast_bus_t in1_bus;
  logic [15:0] ctl_timeout;
  logic ctl_scan_enable;
  logic ctl_res_free;
  logic ctl_res_stop;
  logic ctl_abort_grant;
  logic rsp_valid;
  logic [31:0] rsp_record;
  result_bus_t res_bus;
  logic sts_result_waiting;
  logic sts_idle_request;
  logic sts_busy;
  logic scan_en;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  always #CLK_HALF clk = ~clk;

  inr_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(3'd5),
    .in0_bus(in0_bus),
    .in1_bus(in1_bus),
    .ctl_timeout(ctl_timeout),
    .ctl_scan_enable(ctl_scan_enable),
    .ctl_res_free(ctl_res_free),
    .ctl_res_stop(ctl_res_stop),
    .ctl_abort_grant(ctl_abort_grant),
    .rsp_valid(rsp_valid),
    .rsp_record(rsp_record),
    .res_bus(res_bus),
    .sts_result_waiting(sts_result_waiting),
    .sts_idle_request(sts_idle_request),
    .sts_busy(sts_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"rsp_valid", "res_bus.valid", "sts_result_waiting",
                                        "sts_idle_request", "sts_busy"};
  logic [OUTPUTS-1:0] outputs;
  assign outputs = {sts_busy, sts_idle_request, sts_result_waiting, res_bus.valid, rsp_valid};

  int edges = 0;
  int edges_after_reset = 0;
  bit checking = 1'b0;
  int unknown_count = 0;
  int checked = 0;
  int failures = 0;

  // the slice's reset is synchronous, so outputs are known from its second edge in reset
  always @(posedge clk) begin
    edges++;
    checking <= edges >= 2;
    if (rst_n === 1'b1) begin
      edges_after_reset++;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(outputs[i])) begin
          if (unknown_count < 10) begin
            $display("%t: %s is %b, %0d edges after the reset", $time, NAMES[i], outputs[i],
                     edges_after_reset);
          end
          unknown_count++;
        end
      end
      checked++;
    end
  end

  // idle buses: no valid and no release, every other field free
  initial begin
    rst_n = 1'b0;
    in0_bus = 'x;
    in0_bus.valid = '0;
    in0_bus.release_valid = 1'b0;
    in1_bus = 'x;
    in1_bus.valid = '0;
    in1_bus.release_valid = 1'b0;
    ctl_timeout = '0;
    ctl_scan_enable = 1'b0;
    ctl_res_free = 1'b0;
    ctl_res_stop = 1'b0;
    ctl_abort_grant = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    #1ps;
    if (!$isunknown(scan_out)) begin
      $error("every scan_out is known before the first clock edge: flops do not start at X");
      failures++;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #200ps;
    rst_n = 1'b1;

    // the scanner runs over free slots and a result-bus slot passes now and then
    wait (edges_after_reset >= SCANNER_CYCLE);
    @(negedge clk);
    ctl_timeout = 16'd4;
    ctl_scan_enable = 1'b1;
    repeat (4) begin
      repeat (50) @(negedge clk);
      ctl_abort_grant = 1'b1;
      ctl_res_free = 1'b1;
      @(negedge clk);
      ctl_abort_grant = 1'b0;
      ctl_res_free = 1'b0;
    end

    wait (edges_after_reset >= RUN_CYCLES);
    $display("checked %0d cycles, %0d unknown control outputs", checked, unknown_count);
    if (unknown_count != 0 || failures != 0) begin
      $error("RESET X FAIL: %0d unknown control outputs, %0d other failures", unknown_count, failures);
    end else begin
      $display("RESET X PASS: inr_slice");
    end
    $finish;
  end

endmodule
