// State memory formal clock

// Drive clk from the formal global clock, with a period of two steps, so that the latch of each
// clock gate opens in the low step and holds in the high step.
module state_clocks (
  input rst_n,
  input request,
  input write,
  input [7:0] address,
  input [63:0] write_data,
  input [1:0] write_halves
);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  state_miter u_miter (
    .clk (clk),
    .rst_n (rst_n),
    .request (request),
    .write (write),
    .address (address),
    .write_data (write_data),
    .write_halves (write_halves)
  );
endmodule
