// Reciprocal unit

module kf_reciprocal (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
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

  // Clock the product pair, X * Y and the estimate only in the steps that use them
  // Each enable is registered a cycle ahead from the step that precedes its own: the pair in
  // steps 1, 3, 5 and 7, X * Y in steps 2 and 6, and the estimate in steps 0, 4 and 8. Outside
  // those steps the registers hold values that no later step reads.
  logic       product_load;
  logic       xy_load;
  logic       estimate_load;
  logic [1:0] product_clk;
  logic       xy_clk;
  logic       estimate_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_load <= 1'b0;
      xy_load <= 1'b0;
      estimate_load <= 1'b0;
    end else begin
      product_load <= step[0] | step[2] | step[4] | step[6];
      xy_load <= step[1] | step[5];
      estimate_load <= accept | step[3] | step[7];
    end
  end

  for (genvar part = 0; part < 2; part++) begin : gen_product_gate
    kf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (product_load),
      .scan_en   (scan_en),
      .gated_clk (product_clk[part])
    );
  end

  kf_clock_gate u_xy_gate (
    .clk       (clk),
    .enable    (xy_load),
    .scan_en   (scan_en),
    .gated_clk (xy_clk)
  );

  kf_clock_gate u_estimate_gate (
    .clk       (clk),
    .enable    (estimate_load),
    .scan_en   (scan_en),
    .gated_clk (estimate_clk)
  );

  logic [62:0] product_sum;
  logic [62:0] product_carry;
  logic [62:0] full;

  always_ff @(posedge product_clk[0]) begin
    product_sum <= partial_sum;
  end

  always_ff @(posedge product_clk[1]) begin
    product_carry <= partial_carry;
  end

  assign full = product_sum + product_carry;

  always_ff @(posedge xy_clk) begin
    xy_product <= full[62:31];
  end

  always_ff @(posedge estimate_clk) begin
    if (step[0]) begin
      estimate <= {seed_table[operand_held[22:17]], 15'd0};
    end else begin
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

  // Clock the result only in the last step
  logic result_clk;

  kf_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (step[9]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= packed_result;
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

  // Check that each gate opens exactly in the steps that load its registers
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (product_load == (step[1] | step[3] | step[5] | step[7]))
        else $error("reciprocal product gate out of step");
      assert (xy_load == (step[2] | step[6]))
        else $error("reciprocal X * Y gate out of step");
      assert (estimate_load == (step[0] | step[4] | step[8]))
        else $error("reciprocal estimate gate out of step");
    end
  end

endmodule
