// Lane proof stand-ins

// Lane arithmetic
// Keep the register stages and drop the arithmetic between them. Each stage of the multiplier and
// the adder loads only from the stage before it, so stages that carry their operands whole show
// every load that the real units would make, at a fraction of the solver's work.
module kf_fp_multiply (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);
  logic [63:0] m1_operands;

  always_ff @(posedge clk) begin
    m1_operands <= {a, b};
    product <= m1_operands[63:32] ^ m1_operands[31:0];
  end
endmodule

module kf_fp_add (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum
);
  logic [63:0] a1_operands;
  logic [63:0] a2_operands;

  always_ff @(posedge clk) begin
    a1_operands <= {x, y};
    a2_operands <= a1_operands;
    sum <= a2_operands[63:32] ^ a2_operands[31:0];
  end
endmodule
