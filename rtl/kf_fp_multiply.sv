// Binary32 multiplier

module kf_fp_multiply (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // M1: decode operands
  logic       a_zero;
  logic       b_zero;
  logic       a_infinite;
  logic       b_infinite;
  logic       a_nan;
  logic       b_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinite = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_infinite = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  // M1: classify the result
  logic result_nan;
  logic result_infinite;
  logic result_zero;

  assign result_nan = a_nan | b_nan | (a_infinite & b_zero) | (b_infinite & a_zero);
  assign result_infinite = a_infinite | b_infinite;
  assign result_zero = a_zero | b_zero;

  // M1: add exponents, biased, before normalization
  logic signed [9:0] exponent;

  assign exponent = 10'(a[30:23]) + 10'(b[30:23]) - 10'sd127;

  // M1: reduce significand product to carry-save form
  // A flushed operand still carries its hidden one here, because the zero class overrides the
  // significand in M2.
  logic [12:0][47:0] partial_rows;
  logic [47:0]       partial_sum;
  logic [47:0]       partial_carry;

  kf_booth_rows #(
    .A_WIDTH(24),
    .B_WIDTH(24)
  ) u_booth_rows (
    .a({1'b1, a[22:0]}),
    .b({1'b1, b[22:0]}),
    .rows(partial_rows)
  );

  kf_carry_save_tree #(
    .WIDTH(48),
    .ROWS(13)
  ) u_carry_save_tree (
    .rows(partial_rows),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // M1: register the carry-save pair and the classes
  logic [47:0]       m1_sum;
  logic [47:0]       m1_carry;
  logic signed [9:0] m1_exponent;
  logic              m1_sign;
  logic              m1_nan;
  logic              m1_infinite;
  logic              m1_zero;

  always_ff @(posedge clk) begin
    m1_sum <= partial_sum;
    m1_carry <= partial_carry;
    m1_exponent <= exponent;
    m1_sign <= a[31] ^ b[31];
    m1_nan <= result_nan;
    m1_infinite <= result_infinite;
    m1_zero <= result_zero;
  end

  // M2: add the carry-save pair in two parts
  // The upper 23 bits are added for carries of 0, 1 and 2 beside the lower 25 bits. The lower
  // carry picks the upper sum and the rounding carry picks the next one up, so the rounding
  // increment needs no second carry chain after the add.
  logic [25:0]      low_sum;
  logic             low_carry;
  logic [2:0][22:0] upper_option;
  logic [22:0]      upper;
  logic [22:0]      upper_next;

  assign low_sum = {1'b0, m1_sum[24:0]} + {1'b0, m1_carry[24:0]};
  assign low_carry = low_sum[25];

  for (genvar increment = 0; increment < 3; increment++) begin : gen_upper_option
    assign upper_option[increment] = m1_sum[47:25] + m1_carry[47:25] + 23'(increment);
  end

  assign upper = low_carry ? upper_option[1] : upper_option[0];
  assign upper_next = low_carry ? upper_option[2] : upper_option[1];

  // M2: find sticky bits straight from the carry-save pair
  // The low bits of sum + carry are all zero exactly when each bit of sum ^ carry equals the
  // OR of the pair one place lower, which needs no carry propagation.
  logic [22:0] low_difference;
  logic        sticky_high;
  logic        sticky_low;

  assign low_difference = (m1_sum[22:0] ^ m1_carry[22:0]) ^ {m1_sum[21:0] | m1_carry[21:0], 1'b0};
  assign sticky_high = low_difference != 23'd0;
  assign sticky_low = low_difference[21:0] != 22'd0;

  // M2: round to nearest even for both normalizations, then pick one
  // A product of 2 or more keeps bits 47 to 24, a smaller one bits 46 to 23. A rounding increment
  // that carries past bit 24 takes the next upper sum. The product of two significands is at most
  // (2^24 - 1)^2, so only a product below 2 can round up into the next binade.
  logic        normalized_high;
  logic        round_up_high;
  logic        round_up_low;
  logic        carry_high;
  logic        carry_low;
  logic [1:0]  low_rounded;
  logic [23:0] rounded_high;
  logic [23:0] rounded_low;
  logic        low_overflow;
  logic [23:0] rounded;

  assign normalized_high = upper[22];
  assign round_up_high = low_sum[23] & (sticky_high | low_sum[24]);
  assign round_up_low = low_sum[22] & (sticky_low | low_sum[23]);
  assign carry_high = low_sum[24] & round_up_high;
  assign carry_low = low_sum[24] & low_sum[23] & round_up_low;
  assign low_rounded = low_sum[24:23] + 2'(round_up_low);

  assign rounded_high = carry_high ? {upper_next, 1'b0} : {upper, low_sum[24] | round_up_high};
  assign rounded_low = carry_low ? {upper_next[21:0], 2'd0} : {upper[21:0], low_rounded};
  assign low_overflow = carry_low & upper_next[22];
  assign rounded = normalized_high ? rounded_high : rounded_low;

  // M2: check exponent candidates for overflow and tininess after rounding
  // Each candidate is checked ahead of the add so that only a select follows the round carry.
  logic [1:0][9:0] exponent_option;
  logic [1:0]      overflow_option;
  logic [1:0]      tiny_option;
  logic            exponent_step;
  logic [9:0]      final_exponent;
  logic            overflow;
  logic            tiny;

  for (genvar step = 0; step < 2; step++) begin : gen_exponent_option
    assign exponent_option[step] = m1_exponent + 10'(step);
    assign overflow_option[step] = signed'(exponent_option[step]) >= 10'sd255;
    assign tiny_option[step] = signed'(exponent_option[step]) <= 10'sd0;
  end

  assign exponent_step = normalized_high | low_overflow;
  assign final_exponent = exponent_option[exponent_step];
  assign overflow = overflow_option[exponent_step];
  assign tiny = tiny_option[exponent_step];

  // M2: select the result
  logic [31:0] finite_result;
  logic [31:0] result;

  assign finite_result = {m1_sign, final_exponent[7:0], rounded[22:0]};

  always_comb begin
    result = finite_result;
    if (m1_zero || tiny) begin
      result = {m1_sign, 31'd0};
    end
    if (m1_infinite || overflow) begin
      result = {m1_sign, 8'hFF, 23'd0};
    end
    if (m1_nan) begin
      result = 32'h7FC00000;
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
