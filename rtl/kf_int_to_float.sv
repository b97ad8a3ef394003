// Signed 18-bit integer to binary32

module kf_int_to_float (
  input  logic signed [17:0] value,
  output logic [31:0]        result
);

  logic [17:0]     magnitude;
  logic [17:0]     folded;
  logic [5:0]      leading_zeros;
  logic [18:0]     shifted;
  logic [1:0][7:0] exponent_option;
  logic [7:0]      exponent;

  assign magnitude = value[17] ? 18'(-value) : value;
  assign folded = value ^ {18{value[17]}};

  // count leading zeros beside the negation
  // The folded value is one below the magnitude of a negative input, which moves its leading one
  // down a place only for a power of two. That shift then carries into bit 18, and the exponent
  // gets the place back. The one below the folded value caps the count at 18 for an input of -1.
  kf_leading_zeros #(
    .LEVELS(5)
  ) u_leading_zeros (
    .value({folded, 1'b1, 13'd0}),
    .count(leading_zeros)
  );

  assign shifted = {1'b0, magnitude} << leading_zeros[4:0];
  assign exponent_option[0] = 8'd144 - 8'(leading_zeros);
  assign exponent_option[1] = 8'd145 - 8'(leading_zeros);
  assign exponent = exponent_option[shifted[18]];
  assign result = value == 18'sd0 ? 32'd0 : {value[17], exponent, shifted[16:0], 6'd0};

endmodule
