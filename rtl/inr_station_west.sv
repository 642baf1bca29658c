module inr_station_west
  import inr_pkg::*;
#(
  parameter int CHANNELS = 6
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,

  input  logic [RESULT_BITS-1:0] result_in,
  output logic [RESULT_BITS-1:0] result_out,

  input  logic [CHANNELS-1:0] rsp_valid_in,
  input  logic [31:0] rsp_record_in [CHANNELS],
  output logic [CHANNELS-1:0] rsp_valid_out,
  output logic [31:0] rsp_record_out [CHANNELS],

  input  logic [CHANNELS-1:0] sts_result_waiting_in,
  input  logic [CHANNELS-1:0] sts_idle_request_in,
  output logic [CHANNELS-1:0] sts_result_waiting_out,
  output logic [CHANNELS-1:0] sts_idle_request_out
);

  result_bus_t result_incoming;
  result_bus_t result_payload;
  result_bus_t result_outgoing;
  logic result_valid_q;
  logic result_clk;
  logic record_clk;

  assign result_incoming = result_bus_t'(result_in);

  // valids and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      rsp_valid_out <= '0;
      sts_result_waiting_out <= '0;
      sts_idle_request_out <= '0;
    end else begin
      result_valid_q <= result_incoming.valid;
      rsp_valid_out <= rsp_valid_in;
      sts_result_waiting_out <= sts_result_waiting_in;
      sts_idle_request_out <= sts_idle_request_in;
    end
  end

  // result bus payload
  inr_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_incoming.valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_payload <= result_incoming;
  end

  always_comb begin
    result_outgoing = result_payload;
    result_outgoing.valid = result_valid_q;
  end

  assign result_out = result_outgoing;

  // response records
  inr_clock_gate u_record_gate (
    .clk(clk),
    .enable(rsp_valid_in != '0),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      rsp_record_out[i] <= rsp_record_in[i];
    end
  end

endmodule
