// Signed 18-bit integer to binary32

module kf_int_to_float (
  input  logic signed [17:0] value,
  output logic [31:0]        result
);

  logic [17:0] magnitude;
  logic [5:0]  leading_zeros;
  logic [17:0] normalized;
  logic [7:0]  exponent;

  assign magnitude = value[17] ? 18'(-value) : value;

  kf_leading_zeros #(
    .LEVELS(5)
  ) u_leading_zeros (
    .value({magnitude, 14'd0}),
    .count(leading_zeros)
  );

  assign normalized = magnitude << leading_zeros[4:0];
  assign exponent = 8'd144 - 8'(leading_zeros);
  assign result = value == 18'sd0 ? 32'd0 : {value[17], exponent, normalized[16:0], 6'd0};

endmodule
