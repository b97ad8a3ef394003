// Reset synchronizer

module kf_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic async_reset_n,
  output logic early_reset_n,
  output logic reset_n
);

  logic reset_meta;
  logic reset_sync;
  logic reset_delay;

  // Synchronize both edges of the port, so the stages carry no reset pin
  always_ff @(posedge clk) begin
    reset_meta <= async_reset_n;
    reset_sync <= reset_meta;
    reset_delay <= reset_sync;
  end

  // Pass the raw port in scan mode
  assign early_reset_n = scan_mode ? async_reset_n : reset_sync;
  assign reset_n = scan_mode ? async_reset_n : reset_delay;

endmodule
