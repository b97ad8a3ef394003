// Reset synchronizer

module kf_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic async_reset_n,
  output logic warning_n,
  output logic early_reset_n,
  output logic reset_n
);

  logic reset_meta;
  logic reset_sync;
  logic reset_delay;
  logic reset_last;

  // Synchronize both edges of the port, so the stages carry no reset pin
  always_ff @(posedge clk) begin
    reset_meta <= async_reset_n;
    reset_sync <= reset_meta;
    reset_delay <= reset_sync;
  end

  // Add a fourth stage where a domain must be warned a cycle ahead of its reset
  if (STAGES == 4) begin : gen_fourth_stage
    logic reset_final;

    always_ff @(posedge clk) begin
      reset_final <= reset_delay;
    end

    assign reset_last = reset_final;
    assign warning_n = scan_mode ? async_reset_n : reset_sync & reset_delay & reset_final;
    assign early_reset_n = scan_mode ? async_reset_n : reset_delay;
  end else begin : gen_three_stages
    assign reset_last = reset_delay;
    assign warning_n = scan_mode ? async_reset_n : reset_sync & reset_delay;
    assign early_reset_n = scan_mode ? async_reset_n : reset_sync;
  end

  // Pass the raw port in scan mode
  assign reset_n = scan_mode ? async_reset_n : reset_last;

endmodule
