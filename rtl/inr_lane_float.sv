module inr_lane_float #(
  parameter int FRACTION = 23
) (
  input  logic clk,
  input  logic minimum,
  input  logic maximum,
  input  logic first,
  input  logic [FRACTION+8:0] acc,
  input  logic [FRACTION+8:0] val,
  output logic early,
  output logic [FRACTION+8:0] early_value,
  output logic [FRACTION+8:0] sum
);

  localparam int WIDTH = FRACTION + 9;
  localparam int MANTISSA = FRACTION + 1;
  localparam int SHIFT_BITS = $clog2(MANTISSA + 3);
  localparam int COUNT_BITS = $clog2(MANTISSA + 1);
  localparam logic [WIDTH-1:0] QUIET_NAN = {1'b0, 8'hff, 1'b1, {(FRACTION - 1){1'b0}}};
  localparam logic [WIDTH-1:0] INFINITY = {1'b0, 8'hff, {FRACTION{1'b0}}};

  // operand fields
  logic sign_a;
  logic sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [FRACTION-1:0] fraction_a;
  logic [FRACTION-1:0] fraction_b;

  assign sign_a = acc[WIDTH-1];
  assign sign_b = val[WIDTH-1];
  assign exponent_a = acc[WIDTH-2:FRACTION];
  assign exponent_b = val[WIDTH-2:FRACTION];
  assign fraction_a = acc[FRACTION-1:0];
  assign fraction_b = val[FRACTION-1:0];

  // classes, subnormals flushed
  logic zero_a;
  logic zero_b;
  logic nan_a;
  logic nan_b;
  logic infinity_a;
  logic infinity_b;

  assign zero_a = exponent_a == 8'h00;
  assign zero_b = exponent_b == 8'h00;
  assign nan_a = (exponent_a == 8'hff) && (fraction_a != '0);
  assign nan_b = (exponent_b == 8'hff) && (fraction_b != '0);
  assign infinity_a = (exponent_a == 8'hff) && (fraction_a == '0);
  assign infinity_b = (exponent_b == 8'hff) && (fraction_b == '0);

  logic [WIDTH-1:0] canonical_a;
  logic [WIDTH-1:0] canonical_b;

  assign canonical_a = nan_a ? QUIET_NAN : (zero_a ? {sign_a, {(WIDTH - 1){1'b0}}} : acc);
  assign canonical_b = nan_b ? QUIET_NAN : (zero_b ? {sign_b, {(WIDTH - 1){1'b0}}} : val);

  logic [MANTISSA-1:0] mantissa_a;
  logic [MANTISSA-1:0] mantissa_b;

  assign mantissa_a = {1'b1, fraction_a};
  assign mantissa_b = {1'b1, fraction_b};

  // magnitude order
  // A flushed operand has a zero exponent field, so the raw compare is right
  // once the side that is claimed larger is known to be nonzero.
  logic b_larger;
  logic a_larger;
  logic b_above_a;
  logic a_above_b;
  logic a_less;

  assign b_larger = val[WIDTH-2:0] > acc[WIDTH-2:0];
  assign a_larger = acc[WIDTH-2:0] > val[WIDTH-2:0];
  assign b_above_a = b_larger && !zero_b;
  assign a_above_b = a_larger && !zero_a;
  assign a_less = (sign_a && !sign_b) || (sign_a && sign_b && a_above_b) || (!sign_a && !sign_b && b_above_a);

  // results known in stage 1
  // A zero operand leaves the other one exact, so the add paths below only
  // ever see normal numbers and need no flushed mantissas.
  logic pick_a;
  logic opposite_infinities;

  assign pick_a = minimum ? a_less : !a_less;
  assign opposite_infinities = infinity_a && infinity_b && (sign_a != sign_b);

  always_comb begin
    early = 1'b1;
    early_value = canonical_b;
    if (first) begin
      early_value = canonical_b;
    end else if (nan_a || nan_b) begin
      early_value = QUIET_NAN;
    end else if (minimum || maximum) begin
      early_value = pick_a ? canonical_a : canonical_b;
    end else if (opposite_infinities) begin
      early_value = QUIET_NAN;
    end else if (infinity_a) begin
      early_value = acc;
    end else if (infinity_b) begin
      early_value = val;
    end else if (zero_a) begin
      early_value = zero_b ? {sign_a && sign_b, {(WIDTH - 1){1'b0}}} : val;
    end else if (zero_b) begin
      early_value = acc;
    end else begin
      early = 1'b0;
    end
  end

  // exponent order for the far path
  logic [8:0] difference_ab;
  logic [7:0] difference_ba;
  logic exponent_swap;
  logic [7:0] distance;

  assign difference_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba = exponent_b - exponent_a;
  assign exponent_swap = difference_ab[8];
  assign distance = exponent_swap ? difference_ba : difference_ab[7:0];

  logic subtract;
  logic sign;
  logic [7:0] exponent;
  logic [FRACTION-1:0] big_fraction;
  logic [MANTISSA-1:0] small_mantissa;

  assign subtract = sign_a != sign_b;
  assign sign = b_larger ? sign_b : sign_a;
  assign exponent = exponent_swap ? exponent_b : exponent_a;
  assign big_fraction = exponent_swap ? fraction_b : fraction_a;
  assign small_mantissa = exponent_swap ? mantissa_a : mantissa_b;

  // alignment with guard, round and sticky
  logic far_out;
  logic [MANTISSA+1:0] shifted;
  logic [MANTISSA-1:0] lost;
  logic [MANTISSA+2:0] small_aligned;

  assign far_out = distance[7:SHIFT_BITS] != '0;
  assign shifted = far_out ? '0 : ({small_mantissa, 2'b00} >> distance[SHIFT_BITS-1:0]);

  for (genvar i = 0; i < MANTISSA; i++) begin : g_lost
    assign lost[i] = small_mantissa[i] && (distance > 8'(i + 2));
  end

  assign small_aligned = {shifted, |lost} ^ {(MANTISSA + 3){subtract}};

  // near path, exponents at most one apart
  logic odd_distance;
  logic [MANTISSA:0] near_ab;
  logic [MANTISSA:0] near_ba;
  logic [MANTISSA:0] near_difference;
  logic close;

  assign odd_distance = exponent_a[0] != exponent_b[0];
  assign near_ab = {mantissa_a, 1'b0} - (odd_distance ? {1'b0, mantissa_b} : {mantissa_b, 1'b0});
  assign near_ba = {mantissa_b, 1'b0} - (odd_distance ? {1'b0, mantissa_a} : {mantissa_a, 1'b0});
  assign near_difference = b_larger ? near_ba : near_ab;
  assign close = subtract && (distance[7:1] == '0);

  // alignment register
  logic sign_q;
  logic subtract_q;
  logic close_q;
  logic [7:0] exponent_q;
  logic exponent_top_q;
  logic [FRACTION-1:0] big_fraction_q;
  logic [MANTISSA+2:0] small_aligned_q;
  logic [MANTISSA:0] near_difference_q;

  always_ff @(posedge clk) begin
    sign_q <= sign;
    subtract_q <= subtract;
    close_q <= close;
    exponent_q <= exponent;
    exponent_top_q <= exponent == 8'hfe;
    big_fraction_q <= big_fraction;
    small_aligned_q <= small_aligned;
    near_difference_q <= near_difference;
  end

  // far path add
  logic [MANTISSA+3:0] total;
  logic carry;
  logic left;

  assign total = {2'b01, big_fraction_q, 3'b000} + {subtract_q, small_aligned_q} + (MANTISSA + 4)'(subtract_q);
  assign carry = total[MANTISSA+3];
  assign left = subtract_q && !total[MANTISSA+2];

  // far path normalization
  logic [FRACTION-1:0] far_fraction;
  logic [7:0] far_exponent;
  logic guard;
  logic sticky;

  always_comb begin
    if (carry) begin
      far_fraction = total[FRACTION+3:4];
      far_exponent = exponent_q + 8'd1;
      guard = total[3];
      sticky = |total[2:0];
    end else if (left) begin
      far_fraction = total[FRACTION+1:2];
      far_exponent = exponent_q - 8'd1;
      guard = total[1];
      sticky = total[0];
    end else begin
      far_fraction = total[FRACTION+2:3];
      far_exponent = exponent_q;
      guard = total[2];
      sticky = |total[1:0];
    end
  end

  // round to nearest even
  // The carry of the increment runs into the exponent field, which also
  // turns a rounding overflow at exponent 254 into the infinity encoding.
  logic round_up;
  logic [WIDTH-2:0] rounded;
  logic [WIDTH-1:0] far_result;

  assign round_up = guard && (sticky || far_fraction[0]);
  assign rounded = {far_exponent, far_fraction} + (WIDTH - 1)'(round_up);
  assign far_result = (carry && exponent_top_q) ? (INFINITY | {sign_q, {(WIDTH - 1){1'b0}}}) : {sign_q, rounded};

  // near path normalization, exact
  logic [COUNT_BITS-1:0] leading;
  logic near_zero;
  logic [FRACTION-1:0] near_fraction;
  logic [7:0] near_exponent;
  logic underflow;
  logic [WIDTH-1:0] near_result;

  inr_lane_lzc #(
    .WIDTH(MANTISSA + 1)
  ) u_leading (
    .value(near_difference_q),
    .zero(near_zero),
    .count(leading)
  );

  assign near_fraction = FRACTION'((near_difference_q << leading) >> 1);
  assign near_exponent = exponent_q - 8'(leading);
  assign underflow = 8'(leading) >= exponent_q;

  always_comb begin
    if (near_zero) begin
      near_result = '0;
    end else if (underflow) begin
      near_result = {sign_q, {(WIDTH - 1){1'b0}}};
    end else begin
      near_result = {sign_q, near_exponent, near_fraction};
    end
  end

  // a difference that keeps its top bit needs rounding, so the far path takes it
  logic near;

  assign near = close_q && !near_difference_q[MANTISSA];
  assign sum = near ? near_result : far_result;

endmodule
