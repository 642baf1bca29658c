module inr_lane (
  input  logic clk,
  input  logic scan_en,
  input  logic valid,
  input  logic [1:0] op,
  input  logic [1:0] dtype,
  input  logic first,
  input  logic [31:0] acc,
  input  logic [31:0] val,
  output logic [31:0] result
);

  // stage clocks
  logic align_clk;
  logic round_clk;
  logic valid_aligned;

  inr_clock_gate u_align_gate (
    .clk(clk),
    .enable(valid),
    .scan_en(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge clk) begin
    valid_aligned <= valid;
  end

  inr_clock_gate u_round_gate (
    .clk(clk),
    .enable(valid_aligned),
    .scan_en(scan_en),
    .gated_clk(round_clk)
  );

  // operation decode, op 3 adds and dtype 3 runs as INT32
  logic minimum;
  logic maximum;
  logic brain_float;
  logic integer_type;

  assign minimum = op == inr_pkg::OP_MIN;
  assign maximum = op == inr_pkg::OP_MAX;
  assign brain_float = dtype == inr_pkg::TYPE_BF16;
  assign integer_type = dtype[1];

  // fp32 and the two bf16 halves
  logic single_early;
  logic upper_early;
  logic lower_early;
  logic [31:0] single_early_value;
  logic [15:0] upper_early_value;
  logic [15:0] lower_early_value;
  logic [31:0] single_sum;
  logic [15:0] upper_sum;
  logic [15:0] lower_sum;

  inr_lane_float #(
    .FRACTION(23)
  ) u_single (
    .clk(align_clk),
    .minimum(minimum),
    .maximum(maximum),
    .first(first),
    .acc(acc),
    .val(val),
    .early(single_early),
    .early_value(single_early_value),
    .sum(single_sum)
  );

  inr_lane_float #(
    .FRACTION(7)
  ) u_upper (
    .clk(align_clk),
    .minimum(minimum),
    .maximum(maximum),
    .first(first),
    .acc(acc[31:16]),
    .val(val[31:16]),
    .early(upper_early),
    .early_value(upper_early_value),
    .sum(upper_sum)
  );

  inr_lane_float #(
    .FRACTION(7)
  ) u_lower (
    .clk(align_clk),
    .minimum(minimum),
    .maximum(maximum),
    .first(first),
    .acc(acc[15:0]),
    .val(val[15:0]),
    .early(lower_early),
    .early_value(lower_early_value),
    .sum(lower_sum)
  );

  // int32, done in stage 1
  logic [31:0] integer_sum;
  logic integer_less;
  logic [31:0] integer_value;

  assign integer_sum = acc + val;
  assign integer_less = $signed(acc) < $signed(val);

  always_comb begin
    if (first) begin
      integer_value = val;
    end else if (minimum) begin
      integer_value = integer_less ? acc : val;
    end else if (maximum) begin
      integer_value = integer_less ? val : acc;
    end else begin
      integer_value = integer_sum;
    end
  end

  // stage 1 results per half
  logic [31:0] early_value;
  logic [1:0] early;

  always_comb begin
    if (integer_type) begin
      early_value = integer_value;
      early = 2'b11;
    end else if (brain_float) begin
      early_value = {upper_early_value, lower_early_value};
      early = {upper_early, lower_early};
    end else begin
      early_value = single_early_value;
      early = {2{single_early}};
    end
  end

  // alignment register
  logic [31:0] early_value_q;
  logic [1:0] early_q;
  logic brain_float_q;

  always_ff @(posedge align_clk) begin
    early_value_q <= early_value;
    early_q <= early;
    brain_float_q <= brain_float;
  end

  // result register
  logic [15:0] upper_result;
  logic [15:0] lower_result;

  assign upper_result = early_q[1] ? early_value_q[31:16] : (brain_float_q ? upper_sum : single_sum[31:16]);
  assign lower_result = early_q[0] ? early_value_q[15:0] : (brain_float_q ? lower_sum : single_sum[15:0]);

  always_ff @(posedge round_clk) begin
    result <= {upper_result, lower_result};
  end

endmodule
