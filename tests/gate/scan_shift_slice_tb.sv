module scan_shift_slice_tb;
  import inr_pkg::*;

  // shift at 100 MHz
  localparam time HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic done;

  always #HALF_PERIOD clk = ~clk;

  inr_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .slice_id(3'd0),
    .in0_bus('0),
    .in1_bus('0),
    .ctl_timeout('0),
    .ctl_scan_enable(1'b0),
    .ctl_res_free(1'b0),
    .ctl_res_stop(1'b0),
    .ctl_abort_grant(1'b0),
    .rsp_valid(),
    .rsp_record(),
    .res_bus(),
    .sts_result_waiting(),
    .sts_idle_request(),
    .sts_busy(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(SLICE_SCAN_CHAINS)) u_check (
    .clk(clk),
    .pclk(1'b0),
    .scan_out(scan_out),
    .scan_in(scan_in),
    .done(done)
  );

endmodule
