// Gain side formal clock

// Drive clk from the formal global clock, with a period of two steps, so that the latch of each
// clock gate opens in the low step and holds in the high step.
module gain_clocks (
  input rst_n,
  input run,
  input [7:0] hold,
  input [15:0] round_period,
  input host_request,
  input host_write,
  input [1:0] host_target,
  input [8:0] host_word,
  input host_half,
  input [31:0] host_write_data,
  input [159:0] read_data,
  input [63:0] lane_result,
  input reciprocal_fault,
  input [63:0] state_read_data,
  input [6:0] gain_bin,
  input [31:0] sample_t,
  input [31:0] bin_base,
  input [31:0] bin_scale,
  input [31:0] convert_result
);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  gain_miter u_miter (
    .clk (clk),
    .rst_n (rst_n),
    .run (run),
    .hold (hold),
    .round_period (round_period),
    .host_request (host_request),
    .host_write (host_write),
    .host_target (host_target),
    .host_word (host_word),
    .host_half (host_half),
    .host_write_data (host_write_data),
    .read_data (read_data),
    .lane_result (lane_result),
    .reciprocal_fault (reciprocal_fault),
    .state_read_data (state_read_data),
    .gain_bin (gain_bin),
    .sample_t (sample_t),
    .bin_base (bin_base),
    .bin_scale (bin_scale),
    .convert_result (convert_result)
  );
endmodule
