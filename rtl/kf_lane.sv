// Multiply-add lane

module kf_lane #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   issue_valid,
  input  logic [2:0]             select_a,
  input  logic [2:0]             select_b,
  input  logic [2:0]             select_c,
  input  logic                   negate_product,
  input  logic                   negate_addend,
  input  logic                   issue_write,
  input  logic [4:0]             issue_destination,
  input  logic [31:0]            port_a,
  input  logic [31:0]            port_b,
  input  logic [31:0]            port_c,
  input  logic [31:0]            aux,
  input  logic [LANES-1:0][31:0] bypass,

  output logic                   result_valid,
  output logic [31:0]            result,
  output logic                   result_write,
  output logic [4:0]             result_destination,
  output logic [31:0]            result_write_select
);

  localparam logic [31:0] PLUS_ONE = 32'h3F800000;
  localparam logic [31:0] MINUS_ZERO = 32'h80000000;

  // R: select operands as an AND-OR of decoded selects
  function automatic logic [31:0] pick(
    input logic [2:0]             select,
    input logic [31:0]            port,
    input logic [31:0]            auxiliary,
    input logic [LANES-1:0][31:0] results,
    input logic [31:0]            constant
  );
    logic [31:0] value;
    value = (port & {32{select == 3'd0}}) | (auxiliary & {32{select == 3'd1}});
    for (int k = 0; k < LANES; k++) begin
      value = value | (results[k] & {32{select == 3'(k + 2)}});
    end
    value = value | (constant & {32{select == 3'd7}});
    return value;
  endfunction

  // Carry valid and write bits six stages from issue to result
  logic [5:0] stage_valid;
  logic [5:0] stage_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_write <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], issue_valid};
      stage_write <= {stage_write[4:0], issue_valid & issue_write};
    end
  end

  // Flag the multiplier and adder stages one cycle ahead
  // Their registers share one clock each, so each gate opens while any of its stages takes a
  // valid operation. A gate enable must come straight from a flop.
  logic multiply_enable;
  logic add_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      multiply_enable <= 1'b0;
      add_enable <= 1'b0;
    end else begin
      multiply_enable <= issue_valid | stage_valid[0];
      add_enable <= |stage_valid[3:1];
    end
  end

  // Gate each stage on the valid bit of the stage before it
  // issue_valid comes straight from a sequencer flop. Registers of an empty stage hold values
  // that nothing reads, since the schedule takes a bypass or writes a result only when valid.
  logic operand_clk;
  logic m1_clk;
  logic m2_clk;
  logic multiply_clk;
  logic add_clk;

  kf_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  kf_clock_gate u_m1_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (m1_clk)
  );

  kf_clock_gate u_m2_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (m2_clk)
  );

  kf_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (multiply_enable),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  kf_clock_gate u_add_gate (
    .clk       (clk),
    .enable    (add_enable),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  // R: load operand registers
  logic [31:0]     operand_a;
  logic [31:0]     operand_b;
  logic [31:0]     operand_c;
  logic            r_negate_product;
  logic            r_negate_addend;
  logic [4:0]      operand_destination;

  always_ff @(posedge operand_clk) begin
    operand_a <= pick(select_a, port_a, aux, bypass, PLUS_ONE);
    operand_b <= pick(select_b, port_b, aux, bypass, PLUS_ONE);
    operand_c <= pick(select_c, port_c, aux, bypass, MINUS_ZERO);
    r_negate_product <= negate_product;
    r_negate_addend <= negate_addend;
    operand_destination <= issue_destination;
  end

  // M1, M2: multiply
  logic [31:0] product;

  kf_fp_multiply u_multiply (
    .clk(multiply_clk),
    .a(operand_a),
    .b(operand_b),
    .product(product)
  );

  // M1, M2: carry addend, product sign and destination beside the multiplier
  logic [31:0] m1_addend;
  logic [31:0] m2_addend;
  logic        m1_negate_product;
  logic        m2_negate_product;
  logic [4:0]  m1_destination;
  logic [4:0]  m2_destination;

  always_ff @(posedge m1_clk) begin
    m1_addend <= {operand_c[31] ^ r_negate_addend, operand_c[30:0]};
    m1_negate_product <= r_negate_product;
    m1_destination <= operand_destination;
  end

  always_ff @(posedge m2_clk) begin
    m2_addend <= m1_addend;
    m2_negate_product <= m1_negate_product;
    m2_destination <= m1_destination;
  end

  // A1 to A3: add into the result register
  kf_fp_add u_add (
    .clk(add_clk),
    .x({product[31] ^ m2_negate_product, product[30:0]}),
    .y(m2_addend),
    .sum(result)
  );

  logic [2:0][4:0] add_destination;

  always_ff @(posedge add_clk) begin
    add_destination <= {add_destination[1:0], m2_destination};
  end

  // Line up the destinations by stage
  logic [5:0][4:0] stage_destination;

  assign stage_destination = {add_destination, m2_destination, m1_destination, operand_destination};

  // Decode the result's entry at stage 5
  // The register file takes its write enables from this one-hot instead of comparing
  // result_destination at every entry. result_destination stays for the write-through compare.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_write_select <= '0;
    end else begin
      result_write_select <= stage_write[4] ? 32'd1 << stage_destination[4] : 32'd0;
    end
  end

  // Check the stage gates' enables in simulation
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (multiply_enable == |stage_valid[1:0])
        else $error("multiplier clock enable %b with stage valid bits %b", multiply_enable, stage_valid);
      assert (add_enable == |stage_valid[4:2])
        else $error("adder clock enable %b with stage valid bits %b", add_enable, stage_valid);
    end
  end

  assign result_valid = stage_valid[5];
  assign result_write = stage_write[5];
  assign result_destination = stage_destination[5];

endmodule
