module scan_shift_top_tb;
  import inr_pkg::*;

  // both clocks shift at 100 MHz, pclk a quarter period behind clk
  localparam time HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic done;

  always #HALF_PERIOD clk = ~clk;

  initial begin
    #(HALF_PERIOD / 2);
    forever #HALF_PERIOD pclk = ~pclk;
  end

  inr_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .s0_axis_tvalid(1'b0),
    .s0_axis_tready(),
    .s0_axis_tdata('0),
    .s0_axis_tuser('0),
    .s1_axis_tvalid(1'b0),
    .s1_axis_tready(),
    .s1_axis_tdata('0),
    .s1_axis_tuser('0),
    .m_axis_tvalid(),
    .m_axis_tready(1'b1),
    .m_axis_tdata(),
    .m_axis_tuser(),
    .rsp_valid(),
    .rsp_ready(1'b1),
    .rsp_data(),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr('0),
    .pwdata('0),
    .prdata(),
    .pready(),
    .pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(TOP_SCAN_CHAINS)) u_check (
    .clk(clk),
    .pclk(pclk),
    .scan_out(scan_out),
    .scan_in(scan_in),
    .done(done)
  );

endmodule
