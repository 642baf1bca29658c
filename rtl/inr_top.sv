module inr_top
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic s0_axis_tvalid,
  output logic s0_axis_tready,
  input  logic [255:0] s0_axis_tdata,
  input  logic [63:0] s0_axis_tuser,

  input  logic s1_axis_tvalid,
  output logic s1_axis_tready,
  input  logic [255:0] s1_axis_tdata,
  input  logic [63:0] s1_axis_tuser,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [63:0] m_axis_tuser,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [63:0] rsp_data,

  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);
endmodule
