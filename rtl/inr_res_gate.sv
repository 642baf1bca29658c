module inr_res_gate
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [RESULT_BITS-1:0] bus_in,
  input  logic [RESULT_BITS-1:0] north_result,
  input  logic [RESULT_BITS-1:0] south_result,
  input  logic stop,
  output logic north_free,
  output logic south_free,
  output logic [RESULT_BITS-1:0] bus_out
);

  logic passing_valid;
  logic north_valid;
  logic south_valid;
  logic turn_south;
  logic north_take;
  logic south_take;

  // valid is the top bit of the result bus
  assign passing_valid = bus_in[RESULT_BITS-1];
  assign north_valid = north_result[RESULT_BITS-1];
  assign south_valid = south_result[RESULT_BITS-1];

  // an empty slot goes to the slice whose turn it is, or to the only one waiting
  assign north_free = !passing_valid && (!turn_south || !south_valid);
  assign south_free = !passing_valid && (turn_south || !north_valid);
  assign north_take = north_free && north_valid && !stop;
  assign south_take = south_free && south_valid && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_south <= 1'b0;
    end else if (north_take) begin
      turn_south <= 1'b1;
    end else if (south_take) begin
      turn_south <= 1'b0;
    end
  end

  // the slot leaves valid when it came valid or a waiting slice took it; the valid bit is
  // formed apart from the data's select, since it reaches the next pair's free in one cycle
  assign bus_out[RESULT_BITS-1] = passing_valid || (!stop && (north_valid || south_valid));

  always_comb begin
    if (north_take) begin
      bus_out[RESULT_BITS-2:0] = north_result[RESULT_BITS-2:0];
    end else if (south_take) begin
      bus_out[RESULT_BITS-2:0] = south_result[RESULT_BITS-2:0];
    end else begin
      bus_out[RESULT_BITS-2:0] = bus_in[RESULT_BITS-2:0];
    end
  end

endmodule
