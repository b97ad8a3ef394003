// Lane formal clock

// Drive clk from the formal global clock, with a period of two steps, so that the latch of each
// clock gate opens in the low step and holds in the high step.
module lane_clocks (
  input rst_n,
  input issue_valid,
  input [2:0] select_a,
  input [2:0] select_b,
  input [2:0] select_c,
  input negate_product,
  input negate_addend,
  input issue_write,
  input [4:0] issue_destination,
  input [31:0] port_a,
  input [31:0] port_b,
  input [31:0] port_c,
  input [31:0] aux,
  input [63:0] bypass
);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  lane_miter u_miter (
    .clk (clk),
    .rst_n (rst_n),
    .issue_valid (issue_valid),
    .select_a (select_a),
    .select_b (select_b),
    .select_c (select_c),
    .negate_product (negate_product),
    .negate_addend (negate_addend),
    .issue_write (issue_write),
    .issue_destination (issue_destination),
    .port_a (port_a),
    .port_b (port_b),
    .port_c (port_c),
    .aux (aux),
    .bypass (bypass)
  );
endmodule
