module reset_x_top_tb;
  import inr_pkg::*;

  // core clock 833 ps, APB clock 10 ns with an offset that keeps the edges apart
  localparam time CLK_HALF = 416ps;
  localparam time PCLK_HALF = 5ns;
  localparam int RESET_CLK_CYCLES = 4;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RUN_CLK_CYCLES = 3000;
  localparam int APB_TIMEOUT = 50;
  localparam logic [31:0] ID_VALUE = 32'h494E_5201;

  logic clk = 1'b0;
  logic pclk = 1'b0;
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
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  always #CLK_HALF clk = ~clk;

  initial begin
    #3100ps;
    forever #PCLK_HALF pclk = ~pclk;
  end

  inr_top dut (.*);

  // control outputs by clock domain
  localparam int CORE_OUTPUTS = 4;
  localparam int BUS_OUTPUTS = 2;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"s0_axis_tready", "s1_axis_tready", "m_axis_tvalid", "rsp_valid"};
  localparam string BUS_NAMES [BUS_OUTPUTS] = '{"pready", "pslverr"};
  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [BUS_OUTPUTS-1:0] bus_outputs;
  assign core_outputs = {rsp_valid, m_axis_tvalid, s1_axis_tready, s0_axis_tready};
  assign bus_outputs = {pslverr, pready};

  int clk_edges = 0;
  int pclk_edges = 0;
  int clk_edges_after_reset = 0;
  int pclk_edges_after_reset = 0;
  bit checking_core = 1'b0;
  bit checking_bus = 1'b0;
  int unknown_count = 0;
  int checked_core = 0;
  int checked_bus = 0;
  int tready_edge = -1;
  int failures = 0;

  // the interface gives every control output as known from the first edge of either reset
  always @(posedge clk) begin
    clk_edges++;
    checking_core <= clk_edges >= 2;
    if (rst_n === 1'b1) begin
      clk_edges_after_reset++;
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
    checking_bus <= pclk_edges >= 2;
    if (presetn === 1'b1) begin
      pclk_edges_after_reset++;
    end
  end

  // outputs are sampled between edges, where they are settled
  always @(negedge clk) begin
    if (checking_core) begin
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if ($isunknown(core_outputs[i])) begin
          if (unknown_count < 10) begin
            $display("%t: %s is %b, %0d clk edges after the core reset", $time, CORE_NAMES[i],
                     core_outputs[i], clk_edges_after_reset);
          end
          unknown_count++;
        end
      end
      checked_core++;
    end
    if (tready_edge < 0 && s0_axis_tready === 1'b1 && s1_axis_tready === 1'b1) begin
      tready_edge = clk_edges_after_reset;
    end
  end

  always @(negedge pclk) begin
    if (checking_bus) begin
      for (int i = 0; i < BUS_OUTPUTS; i++) begin
        if ($isunknown(bus_outputs[i])) begin
          if (unknown_count < 10) begin
            $display("%t: %s is %b, %0d pclk edges after the bus reset", $time, BUS_NAMES[i],
                     bus_outputs[i], pclk_edges_after_reset);
          end
          unknown_count++;
        end
      end
      checked_bus++;
    end
  end

  // one APB read; the bus is driven and sampled at falling edges of pclk
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1) begin
      if (waited == APB_TIMEOUT) begin
        $error("APB read of 0x%03h not complete after %0d cycles", address, APB_TIMEOUT);
        failures++;
        break;
      end
      @(negedge pclk);
      waited++;
    end
    data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic error_expected,
                             input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    $display("%t: APB read 0x%03h: prdata 0x%08h, pslverr %b", $time, address, data, error);
    if (error !== error_expected || (!error_expected && (data & mask) !== value)) begin
      $error("APB read 0x%03h: pslverr %b and prdata 0x%08h, expected pslverr %b and 0x%08h under mask 0x%08h",
             address, error, data, error_expected, value, mask);
      failures++;
    end
  endtask

  // every input defined, except those that the interface leaves free
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    s0_axis_tvalid = 1'b0;
    s0_axis_tdata = 'x;
    s0_axis_tuser = 'x;
    s1_axis_tvalid = 1'b0;
    s1_axis_tdata = 'x;
    s1_axis_tuser = 'x;
    m_axis_tready = 1'b1;
    rsp_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    pwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    // flops must start unknown, or the run proves nothing
    #1ps;
    if (!$isunknown(scan_out)) begin
      $error("every scan_out is known before the first clock edge: flops do not start at X");
      failures++;
    end

    // both resets at their minimum length, released between edges
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #200ps;
    rst_n = 1'b1;
    wait (pclk_edges >= RESET_PCLK_CYCLES);
    #2ns;
    presetn = 1'b1;
    $display("%t: resets released", $time);

    repeat (4) @(posedge pclk);

    // while the core is not ready every access ends with an error
    expect_read(12'h000, 1'b1, 32'h0, 32'h0);

    wait (clk_edges_after_reset >= 200);
    expect_read(12'h000, 1'b0, 32'hFFFF_FFFF, ID_VALUE);
    expect_read(12'h008, 1'b0, 32'h0000_0001, 32'h0000_0001);
    expect_read(12'h004, 1'b0, 32'hFFFF_FFFF, 32'h0);
    expect_read(12'h040, 1'b0, 32'hFFFF_FFFF, 32'h0);
    expect_read(12'h7F0, 1'b1, 32'h0, 32'h0);

    wait (clk_edges_after_reset >= RUN_CLK_CYCLES);
    $display("tready high %0d clk edges after the core reset", tready_edge);
    $display("checked %0d clk and %0d pclk cycles, %0d unknown control outputs", checked_core,
             checked_bus, unknown_count);
    if (tready_edge < 0) begin
      $error("tready never rose");
      failures++;
    end
    if (unknown_count != 0 || failures != 0) begin
      $error("RESET X FAIL: %0d unknown control outputs, %0d other failures", unknown_count, failures);
    end else begin
      $display("RESET X PASS: inr_top");
    end
    $finish;
  end

endmodule
