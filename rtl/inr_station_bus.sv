module inr_station_bus
  import inr_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic [BCAST_BITS-1:0] bus_in,
  output logic [BCAST_BITS-1:0] bus_out
);

  bcast_bus_t incoming;
  bcast_bus_t payload;
  bcast_bus_t outgoing;
  logic [SLICES-1:0] valid_q;
  logic release_valid_q;
  logic active;
  logic data_clk;

  assign incoming = bcast_bus_t'(bus_in);
  assign active = (incoming.valid != '0) || incoming.release_valid;

  // valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      release_valid_q <= 1'b0;
    end else begin
      valid_q <= incoming.valid;
      release_valid_q <= incoming.release_valid;
    end
  end

  // payload, clocked only when the bus carries something
  inr_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    payload <= incoming;
  end

  always_comb begin
    outgoing = payload;
    outgoing.valid = valid_q;
    outgoing.release_valid = release_valid_q;
  end

  assign bus_out = outgoing;

endmodule
