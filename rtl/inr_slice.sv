module inr_slice
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] slice_id,

  input  logic [BCAST_BITS-1:0] in0_bus,
  input  logic [BCAST_BITS-1:0] in1_bus,

  input  logic [15:0] ctl_timeout,
  input  logic ctl_scan_enable,
  input  logic ctl_res_free,
  input  logic ctl_res_stop,
  input  logic ctl_abort_grant,

  output logic rsp_valid,
  output logic [31:0] rsp_record,

  output logic [RESULT_BITS-1:0] res_bus,

  output logic sts_result_waiting,
  output logic sts_idle_request,
  output logic sts_busy,

  input  logic scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);
endmodule
