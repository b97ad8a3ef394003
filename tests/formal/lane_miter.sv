// Lane miter

module lane_side #(
  parameter bit MUTANT = 1'b0,
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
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
  input  logic [LANES-1:0][31:0] bypass
);

  logic        clk_reset_warning_n;
  logic        early_reset_n;
  logic        reset_n;
  logic        result_valid;
  logic [31:0] result;
  logic        result_write;
  logic [4:0]  result_destination;
  logic [31:0] result_write_select;

  // Wire the blocks as kenmare_kf does, with the scan inputs low
  kf_reset_sync #(
    .STAGES (4)
  ) u_clk_reset_sync (
    .clk           (clk),
    .scan_mode     (1'b0),
    .async_reset_n (rst_n),
    .warning_n     (clk_reset_warning_n),
    .early_reset_n (early_reset_n),
    .reset_n       (reset_n)
  );

  if (MUTANT) begin : gen_lane
    kf_lane_mutant #(.LANES(LANES)) u_lane (.*, .scan_en (1'b0));
  end else begin : gen_lane
    kf_lane #(.LANES(LANES)) u_lane (.*, .scan_en (1'b0));
  end

endmodule

`define SAME(name) (u_original.name == u_mutant.name)

module lane_miter #(
  parameter int LANES = 2
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   issue_valid,
  input logic [2:0]             select_a,
  input logic [2:0]             select_b,
  input logic [2:0]             select_c,
  input logic                   negate_product,
  input logic                   negate_addend,
  input logic                   issue_write,
  input logic [4:0]             issue_destination,
  input logic [31:0]            port_a,
  input logic [31:0]            port_b,
  input logic [31:0]            port_c,
  input logic [31:0]            aux,
  input logic [LANES-1:0][31:0] bypass
);

  lane_side #(.MUTANT(1'b0), .LANES(LANES)) u_original (.*);
  lane_side #(.MUTANT(1'b1), .LANES(LANES)) u_mutant (.*);

  // Compare the lane outputs as kenmare_kf uses them
  // The top leaves result_valid open. It writes a result and takes its destination only with
  // result_write, and the schedule takes a bypass only from a valid result, which the gain side
  // miter checks.
  logic outputs_agree;

  assign outputs_agree =
    `SAME(result_write) && `SAME(result_write_select) &&
    (!u_original.result_write || `SAME(result_destination)) &&
    (!u_original.result_valid || `SAME(result));

  // Keep the control registers of both copies in step, so that the proof closes by induction
  logic state_agrees;

  assign state_agrees =
    `SAME(u_clk_reset_sync.reset_meta) && `SAME(u_clk_reset_sync.reset_sync) &&
    `SAME(u_clk_reset_sync.reset_delay) &&
    `SAME(u_clk_reset_sync.gen_fourth_stage.reset_final) && `SAME(gen_lane.u_lane.stage_write) &&
    `SAME(gen_lane.u_lane.stage_valid[2:0]) && `SAME(gen_lane.u_lane.multiply_enable);

  // Show that the adder stages of the two copies do differ
  always_comb begin
    cover (!`SAME(gen_lane.u_lane.add_destination));
  end

  always_comb begin
    assert (outputs_agree && state_agrees);
  end

endmodule
