module inr_station_east
  import inr_pkg::*;
#(
  parameter int PAIRS = 3
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n_in,
  output logic rst_n_out,

  input  logic [BCAST_BITS-1:0] bus0_in,
  input  logic [BCAST_BITS-1:0] bus1_in,
  output logic [BCAST_BITS-1:0] bus0_out,
  output logic [BCAST_BITS-1:0] bus1_out,

  input  logic [15:0] timeout_in,
  input  logic scan_enable_in,
  input  logic [PAIRS-1:0] res_stop_in,
  input  logic [2*PAIRS-1:0] abort_grant_in,
  output logic [15:0] timeout_out,
  output logic scan_enable_out,
  output logic [PAIRS-1:0] res_stop_out,
  output logic [2*PAIRS-1:0] abort_grant_out
);

  // reset travels with the buses
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_in;
  end

  assign rst_n_out = rst_n_q;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      timeout_out <= '0;
      scan_enable_out <= 1'b0;
      res_stop_out <= '0;
      abort_grant_out <= '0;
    end else begin
      timeout_out <= timeout_in;
      scan_enable_out <= scan_enable_in;
      res_stop_out <= res_stop_in;
      abort_grant_out <= abort_grant_in;
    end
  end

  // broadcast buses
  inr_station_bus u_bus0 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n_q),
    .bus_in(bus0_in),
    .bus_out(bus0_out)
  );

  inr_station_bus u_bus1 (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n_q),
    .bus_in(bus1_in),
    .bus_out(bus1_out)
  );

endmodule
