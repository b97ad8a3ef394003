// Reciprocal unit

module kf_reciprocal (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [31:0] operand,
  input  logic [4:0]  destination,
  output logic        done,
  output logic [31:0] result,
  output logic [4:0]  result_destination,
  output logic        fault
);

  // step through the sequence, one hot, step k in cycle t+1+k after a start in t
  // The busy flop repeats step != 0, so that accept is one gate deep.
  logic [9:0] step;
  logic       busy;
  logic       accept;

  assign accept = start && !busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
      busy <= 1'b0;
    end else begin
      step <= {step[8:0], accept};
      busy <= accept || step[8:0] != 9'd0;
    end
  end

  // hold operand and destination for the whole sequence
  logic [31:0] operand_held;

  always_ff @(posedge clk) begin
    if (accept) begin
      operand_held <= operand;
      result_destination <= destination;
    end
  end

  // build the seed table, 128 / (129 + 2i) in Q1.15 rounded to nearest
  logic [63:0][15:0] seed_table;

  for (genvar i = 0; i < 64; i++) begin : gen_seed
    assign seed_table[i] = 16'(((1 << 24) + 129 + 2 * i) / (258 + 4 * i));
  end

  // share one multiplier between the Newton steps
  // Step 0 loads the seed. Steps 1 and 5 form X * Y, steps 3 and 7 form Y * E with
  // E = 2^32 - P = ~P + 1, so the multiplicand is ~P and Y itself enters as one more row.
  // Steps 2, 4, 6 and 8 add the carry-save pair. Y stays below 2^31 in every step for every
  // fraction, so it is kept in 31 bits.
  logic [31:0] fraction_x;
  logic [30:0] estimate;
  logic [31:0] xy_product;
  logic        multiply_x;
  logic        multiply_correction;
  logic [31:0] multiplicand;

  // decode the operand selects a cycle ahead, since they fan out to every row
  always_ff @(posedge clk) begin
    multiply_x <= step[0] | step[4];
    multiply_correction <= step[2] | step[6];
  end

  assign fraction_x = {1'b1, operand_held[22:0], 8'd0};
  assign multiplicand = multiply_x ? fraction_x : ~xy_product;

  logic [15:0][62:0] booth_rows;
  logic [16:0][62:0] rows;
  logic [62:0]       partial_sum;
  logic [62:0]       partial_carry;

  kf_booth_rows #(
    .A_WIDTH(32),
    .B_WIDTH(31)
  ) u_booth_rows (
    .a(multiplicand),
    .b(estimate),
    .rows(booth_rows)
  );

  assign rows = {63'(estimate & {31{multiply_correction}}), booth_rows};

  kf_carry_save_tree #(
    .WIDTH(63),
    .ROWS(17)
  ) u_carry_save_tree (
    .rows(rows),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  logic [62:0] product_sum;
  logic [62:0] product_carry;
  logic [62:0] full;

  always_ff @(posedge clk) begin
    product_sum <= partial_sum;
    product_carry <= partial_carry;
  end

  assign full = product_sum + product_carry;

  always_ff @(posedge clk) begin
    xy_product <= full[62:31];
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      estimate <= {seed_table[operand_held[22:17]], 15'd0};
    end else if (step[4] || step[8]) begin
      estimate <= full[61:31];
    end
  end

  // round the final estimate
  // Y ends in [2^30, 2^31) for every fraction, so a result of exactly 2^(127-e) arises only
  // through the rounding carry and no separate case for Y >= 2^31 is needed. The carry is
  // decoded beside the increment, because the exponent and the flush select wait for it.
  logic        round_up;
  logic        round_carry;
  logic [23:0] rounded;
  logic [9:0]  exponent_base;
  logic [9:0]  exponent;
  logic        invalid;
  logic        flush;
  logic [31:0] packed_result;

  assign round_up = estimate[6] & ((estimate[5:0] != 6'd0) | estimate[7]);
  assign rounded = {1'b0, estimate[29:7]} + 24'(round_up);
  assign round_carry = round_up && estimate[29:7] == 23'h7FFFFF;
  assign exponent_base = 10'd253 - 10'(operand_held[30:23]);
  assign exponent = round_carry ? exponent_base + 10'd1 : exponent_base;
  assign invalid = operand_held[31] || operand_held[30:23] == 8'd0 || operand_held[30:23] == 8'hFF;
  assign flush = round_carry ? operand_held[30:23] >= 8'd254 : operand_held[30:23] >= 8'd253;
  assign packed_result = (invalid || flush) ? 32'd0 : {1'b0, exponent[7:0], rounded[22:0]};

  always_ff @(posedge clk) begin
    if (step[9]) begin
      result <= packed_result;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
      fault <= 1'b0;
    end else begin
      done <= step[9];
      fault <= step[9] & invalid;
    end
  end

endmodule
