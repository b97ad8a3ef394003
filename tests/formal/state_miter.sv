// State memory miter

module state_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_halves,
  output logic [63:0] read_data
);

  logic clk_reset_warning_n;
  logic early_reset_n;
  logic reset_n;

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

  if (MUTANT) begin : gen_memory
    kf_state_memory_mutant u_state_memory (
      .clk           (clk),
      .reset_n       (reset_n),
      .early_reset_n (early_reset_n),
      .scan_en       (1'b0),
      .request       (request),
      .write         (write),
      .address       (address),
      .write_data    (write_data),
      .write_halves  (write_halves),
      .read_data     (read_data)
    );
  end else begin : gen_memory
    kf_state_memory u_state_memory (
      .clk           (clk),
      .reset_n       (reset_n),
      .early_reset_n (early_reset_n),
      .scan_en       (1'b0),
      .request       (request),
      .write         (write),
      .address       (address),
      .write_data    (write_data),
      .write_halves  (write_halves),
      .read_data     (read_data)
    );
  end

endmodule

`define SAME(name) (u_original.name == u_mutant.name)

module state_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        request,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] write_data,
  input logic [1:0]  write_halves
);

  logic [63:0] original_read_data;
  logic [63:0] mutant_read_data;

  state_side #(.MUTANT(1'b0)) u_original (.*, .read_data (original_read_data));
  state_side #(.MUTANT(1'b1)) u_mutant (.*, .read_data (mutant_read_data));

  // Keep the registers of both copies in step, so that the proof closes by induction
  // The read stage enables are left out, since they are what the mutants change.
  logic state_agrees;

  assign state_agrees =
    `SAME(u_clk_reset_sync.reset_meta) && `SAME(u_clk_reset_sync.reset_sync) &&
    `SAME(u_clk_reset_sync.reset_delay) &&
    `SAME(u_clk_reset_sync.gen_fourth_stage.reset_final) &&
    `SAME(gen_memory.u_state_memory.sram_enable) && `SAME(gen_memory.u_state_memory.sram_write) &&
    `SAME(gen_memory.u_state_memory.sram_read) && `SAME(gen_memory.u_state_memory.sram_address) &&
    `SAME(gen_memory.u_state_memory.sram_data) && `SAME(gen_memory.u_state_memory.sram_halves) &&
    `SAME(gen_memory.u_state_memory.u_sram.u_macro.reads) &&
    `SAME(gen_memory.u_state_memory.u_sram.u_macro.A_DOUT) &&
    `SAME(gen_memory.u_state_memory.capture);

  // Show that the read stage enables of the two copies do differ
  always_comb begin
    cover (!`SAME(gen_memory.u_state_memory.capture_load) || !`SAME(gen_memory.u_state_memory.read_data_load));
  end

  // Compare what leaves the block
  always_comb begin
    assert (original_read_data == mutant_read_data && state_agrees);
  end

endmodule
