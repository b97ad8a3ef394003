// Binary32 adder

module kf_fp_add (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum
);

  // A1: decode operands
  logic x_zero;
  logic y_zero;
  logic x_infinite;
  logic y_infinite;
  logic x_nan;
  logic y_nan;

  assign x_zero = x[30:23] == 8'd0;
  assign y_zero = y[30:23] == 8'd0;
  assign x_infinite = x[30:23] == 8'hFF && x[22:0] == 23'd0;
  assign y_infinite = y[30:23] == 8'hFF && y[22:0] == 23'd0;
  assign x_nan = x[30:23] == 8'hFF && x[22:0] != 23'd0;
  assign y_nan = y[30:23] == 8'hFF && y[22:0] != 23'd0;

  // A1: compare exponents, then whole magnitudes
  // Comparing the raw words is enough, since a flushed operand only ever meets a larger
  // normal number or another zero.
  logic [8:0] x_minus_y;
  logic [8:0] y_minus_x;
  logic       exponent_less;
  logic       exponent_equal;
  logic       x_larger;

  assign x_minus_y = {1'b0, x[30:23]} - {1'b0, y[30:23]};
  assign y_minus_x = {1'b0, y[30:23]} - {1'b0, x[30:23]};
  assign exponent_less = x_minus_y[8];
  assign exponent_equal = x[30:23] == y[30:23];
  assign x_larger = x[30:0] >= y[30:0];

  logic [23:0] x_significand;
  logic [23:0] y_significand;
  logic        large_sign;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;

  assign x_significand = x_zero ? 24'd0 : {1'b1, x[22:0]};
  assign y_significand = y_zero ? 24'd0 : {1'b1, y[22:0]};
  assign large_sign = x_larger ? x[31] : y[31];
  assign large_exponent = exponent_less ? y[30:23] : x[30:23];
  assign large_significand = x_larger ? x_significand : y_significand;
  assign small_significand = x_larger ? y_significand : x_significand;

  // A1: align the significand with the smaller exponent, keep guard and round
  // The shifter and the sticky bit need only the exponent compare, which settles well before the
  // whole magnitude compare. Equal exponents shift nothing, so there the magnitude compare
  // only picks which significand passes straight through.
  logic [7:0]  difference;
  logic [4:0]  shift;
  logic [23:0] shift_source;
  logic [56:0] shifted;
  logic [25:0] aligned;

  assign difference = exponent_less ? y_minus_x[7:0] : x_minus_y[7:0];
  assign shift = difference[7:5] != 3'd0 ? 5'd31 : difference[4:0];
  assign shift_source = exponent_less ? x_significand : y_significand;
  assign shifted = {shift_source, 33'd0} >> shift;
  assign aligned = exponent_equal ? {small_significand, 2'd0} : shifted[56:31];

  // A1: find sticky from the bits that the shift drops
  // Bit j of a significand falls below the round bit when j + 2 is less than the exponent
  // difference. Both operands get a mask from their own difference, and the exponent compare
  // picks one sticky bit at the end. At equal exponents neither mask has a bit set.
  logic [23:0] x_dropped;
  logic [23:0] y_dropped;
  logic        x_sticky;
  logic        y_sticky;
  logic        aligned_sticky;

  for (genvar j = 0; j < 24; j++) begin : gen_dropped
    assign x_dropped[j] = 8'(j + 2) < y_minus_x[7:0];
    assign y_dropped[j] = 8'(j + 2) < x_minus_y[7:0];
  end

  assign x_sticky = (x_significand & x_dropped) != 24'd0;
  assign y_sticky = (y_significand & y_dropped) != 24'd0;
  assign aligned_sticky = exponent_less ? x_sticky : y_sticky;

  // A1: detect special results
  logic special_nan;
  logic special_infinite;

  assign special_nan = x_nan | y_nan | (x_infinite & y_infinite & (x[31] ^ y[31]));
  assign special_infinite = x_infinite | y_infinite;

  // A1: register the aligned operands
  logic [23:0] a1_large;
  logic [25:0] a1_aligned;
  logic        a1_sticky;
  logic [7:0]  a1_exponent;
  logic        a1_subtract;
  logic        a1_sign;
  logic        a1_zero_sign;
  logic        a1_nan;
  logic        a1_infinite;

  always_ff @(posedge clk) begin
    a1_large <= large_significand;
    a1_aligned <= aligned;
    a1_sticky <= aligned_sticky;
    a1_exponent <= large_exponent;
    a1_subtract <= x[31] ^ y[31];
    a1_sign <= large_sign;
    a1_zero_sign <= x[31] & y[31];
    a1_nan <= special_nan;
    a1_infinite <= special_infinite;
  end

  // A2: add or subtract, the result is never negative
  logic [27:0] large_extended;
  logic [27:0] small_extended;
  logic [27:0] total;

  assign large_extended = {1'b0, a1_large, 3'd0};
  assign small_extended = {1'b0, a1_aligned, a1_sticky} ^ {28{a1_subtract}};
  assign total = large_extended + small_extended + 28'(a1_subtract);

  // A2: count leading zeros
  // Four ones below the sum cap the count at 28, which marks an exact zero.
  logic [5:0] leading_zeros;

  kf_leading_zeros #(
    .LEVELS(5)
  ) u_leading_zeros (
    .value({total, 4'hF}),
    .count(leading_zeros)
  );

  // A2: register the sum and its shift
  logic [27:0] a2_total;
  logic [4:0]  a2_shift;
  logic [7:0]  a2_exponent;
  logic        a2_sign;
  logic        a2_zero_sign;
  logic        a2_nan;
  logic        a2_infinite;

  always_ff @(posedge clk) begin
    a2_total <= total;
    a2_shift <= leading_zeros[4:0];
    a2_exponent <= a1_exponent;
    a2_sign <= a1_sign;
    a2_zero_sign <= a1_zero_sign;
    a2_nan <= a1_nan;
    a2_infinite <= a1_infinite;
  end

  // A3: round the three sums that can be inexact
  // A carry out, no shift or one place to the left can leave bits below the significand. Two or
  // more places come from operands at most one place apart, whose difference is exact, so the
  // rounding runs beside the shifter.
  logic [2:0][23:0] candidate;
  logic [2:0]       candidate_round_up;
  logic [2:0][24:0] candidate_rounded;

  assign candidate[0] = a2_total[27:4];
  assign candidate[1] = a2_total[26:3];
  assign candidate[2] = a2_total[25:2];
  assign candidate_round_up[0] = a2_total[3] & ((a2_total[2:0] != 3'd0) | a2_total[4]);
  assign candidate_round_up[1] = a2_total[2] & ((a2_total[1:0] != 2'd0) | a2_total[3]);
  assign candidate_round_up[2] = a2_total[1] & (a2_total[0] | a2_total[2]);

  for (genvar place = 0; place < 3; place++) begin : gen_candidate
    assign candidate_rounded[place] = {1'b0, candidate[place]} + 25'(candidate_round_up[place]);
  end

  // A3: normalize a cancelled sum
  logic [27:0] normalized;
  logic        exact_zero;

  assign normalized = a2_total << a2_shift;
  assign exact_zero = a2_shift == 5'd28;

  // A3: pick the significand
  logic [24:0] rounded;

  assign rounded = a2_shift > 5'd2 ? {1'b0, normalized[27:4]} : candidate_rounded[a2_shift[1:0]];

  // A3: check exponent candidates for overflow and tininess
  logic [1:0][9:0] exponent_option;
  logic [1:0]      overflow_option;
  logic [1:0]      tiny_option;
  logic [9:0]      final_exponent;
  logic            overflow;
  logic            tiny;

  for (genvar step = 0; step < 2; step++) begin : gen_exponent_option
    assign exponent_option[step] = 10'(a2_exponent) + 10'(step + 1) - 10'(a2_shift);
    assign overflow_option[step] = signed'(exponent_option[step]) >= 10'sd255;
    assign tiny_option[step] = signed'(exponent_option[step]) <= 10'sd0;
  end

  assign final_exponent = exponent_option[rounded[24]];
  assign overflow = overflow_option[rounded[24]];
  assign tiny = tiny_option[rounded[24]];

  // A3: select the result
  logic [31:0] finite_result;
  logic [31:0] result;

  assign finite_result = {a2_sign, final_exponent[7:0], rounded[22:0]};

  always_comb begin
    result = finite_result;
    if (tiny) begin
      result = {a2_sign, 31'd0};
    end
    if (exact_zero) begin
      result = {a2_zero_sign, 31'd0};
    end
    if (overflow || a2_infinite) begin
      result = {a2_sign, 8'hFF, 23'd0};
    end
    if (a2_nan) begin
      result = 32'h7FC00000;
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
